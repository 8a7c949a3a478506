Repair stage routing only its own nets (run slice 15, not kept)
===============================================================

The repair stage on the routed slice (``flow/eco.tcl``) takes as long as the
routing stage itself. In run slice 14 its detailed routing read 391,432
guides, track-assigned about 375,000 wires and left 21,158 markers after its
first round, as the routing stage had (21,452), then needed ten more rounds
(1 hour 39 minutes at 6 threads). The routed database keeps the guides of
every net, and the router routes every net that has guides, whether or not
it still has its wires.

Run slice 15 tried to route only the nets that the repair had left without
wires. Before each detailed routing, the stage cleared the guides of every
net that still had its wires. In the same trial the stage also destroyed the
wires of the 17 signal nets named in the routing stage's marker report, and
repaired hold with a margin of 12 ps in place of 6. It ran in run slice 14's
checkout and build folder (commit ff0832e with the changed ``flow/eco.tcl``)
from the repair stage on, with ``make slice THREADS=4``, and then ``signoff
run -j 3``, which was stopped once these results were in.

Result
------

The routing itself was fast: 4,864 nets routed in four rounds (593, then 24,
then no markers), a few minutes each. The router then wrote back only the
nets that it had routed, so the wires of every net without guides were lost:

.. code-block:: text

   OPEN  routing  fail opens: 34141 of 39037 signal nets open: scan_out_1_chain
                  (scan_out_1_buffer/Y on M1 ... does not reach port scan_out[1]), clk ...
   FAIL  parasitics  SS: 34141 of 39005 loaded nets have no or partial parasitics
   FAIL  slack    hold/func/FF: -0.036474 ns, u_slice_in.link_req_wdata[89]_reg/QN
                  to u_bond_if.u_wd1.u_macro/wdata_in[25]; 116 of 11635 endpoints miss

The stage's own figures after the repair (setup +3.3 ps, hold -4.1 ps from
its extracted SPEF) rested on those open nets and mean nothing. Clearing
the guides of wired nets is therefore no way to keep the router away from
them, and ``flow/eco.tcl`` was left as it was. The marker nets and the hold
margin were not judged apart from it.

How the router can be kept to the changed nets is still open. Run slice 14's
checkout and build folder now hold this run's results, and its own record
stands.
