# Written by scripts/feed_points.tcl from the tile's power grid over u_slice0; do not edit.
[power]
sources.VDD = [["M5", 118.836, 102.760], ["M5", 115.860, 102.760], ["M5", 112.884, 102.760], ["M5", 109.908, 102.760], ["M5", 106.932, 102.760], ["M5", 103.956, 102.760], ["M5", 100.980, 102.760], ["M5", 98.004, 102.760], ["M5", 95.028, 102.760], ["M5", 92.052, 102.760], ["M5", 89.076, 102.760], ["M5", 86.100, 102.760], ["M5", 83.124, 102.760], ["M5", 80.148, 102.760], ["M5", 77.172, 102.760], ["M5", 74.196, 102.760], ["M5", 71.220, 102.760], ["M5", 68.244, 102.760], ["M5", 65.268, 102.760], ["M5", 62.292, 102.760], ["M5", 59.316, 102.760], ["M5", 56.340, 102.760], ["M5", 53.364, 102.760], ["M5", 50.388, 102.760], ["M5", 47.412, 102.760], ["M5", 44.436, 102.760], ["M5", 41.460, 102.760], ["M5", 38.484, 102.760], ["M5", 35.508, 102.760], ["M5", 32.532, 102.760], ["M5", 29.556, 102.760], ["M5", 26.580, 102.760], ["M5", 23.604, 102.760], ["M5", 20.628, 102.760], ["M5", 17.652, 102.760], ["M5", 14.676, 102.760], ["M5", 11.700, 102.760], ["M5", 8.724, 102.760], ["M5", 5.748, 102.760], ["M5", 2.772, 102.760], ["M5", 118.836, 86.760], ["M5", 115.860, 86.760], ["M5", 112.884, 86.760], ["M5", 109.908, 86.760], ["M5", 106.932, 86.760], ["M5", 103.956, 86.760], ["M5", 100.980, 86.760], ["M5", 98.004, 86.760], ["M5", 95.028, 86.760], ["M5", 92.052, 86.760], ["M5", 89.076, 86.760], ["M5", 86.100, 86.760], ["M5", 83.124, 86.760], ["M5", 80.148, 86.760], ["M5", 77.172, 86.760], ["M5", 74.196, 86.760], ["M5", 71.220, 86.760], ["M5", 68.244, 86.760], ["M5", 65.268, 86.760], ["M5", 62.292, 86.760], ["M5", 59.316, 86.760], ["M5", 56.340, 86.760], ["M5", 53.364, 86.760], ["M5", 50.388, 86.760], ["M5", 47.412, 86.760], ["M5", 44.436, 86.760], ["M5", 41.460, 86.760], ["M5", 38.484, 86.760], ["M5", 35.508, 86.760], ["M5", 32.532, 86.760], ["M5", 29.556, 86.760], ["M5", 26.580, 86.760], ["M5", 23.604, 86.760], ["M5", 20.628, 86.760], ["M5", 17.652, 86.760], ["M5", 14.676, 86.760], ["M5", 11.700, 86.760], ["M5", 8.724, 86.760], ["M5", 5.748, 86.760], ["M5", 2.772, 86.760], ["M5", 118.836, 70.760], ["M5", 115.860, 70.760], ["M5", 112.884, 70.760], ["M5", 109.908, 70.760], ["M5", 106.932, 70.760], ["M5", 103.956, 70.760], ["M5", 100.980, 70.760], ["M5", 98.004, 70.760], ["M5", 95.028, 70.760], ["M5", 92.052, 70.760], ["M5", 89.076, 70.760], ["M5", 86.100, 70.760], ["M5", 83.124, 70.760], ["M5", 80.148, 70.760], ["M5", 77.172, 70.760], ["M5", 74.196, 70.760], ["M5", 71.220, 70.760], ["M5", 68.244, 70.760], ["M5", 65.268, 70.760], ["M5", 62.292, 70.760], ["M5", 59.316, 70.760], ["M5", 56.340, 70.760], ["M5", 53.364, 70.760], ["M5", 50.388, 70.760], ["M5", 47.412, 70.760], ["M5", 44.436, 70.760], ["M5", 41.460, 70.760], ["M5", 38.484, 70.760], ["M5", 35.508, 70.760], ["M5", 32.532, 70.760], ["M5", 29.556, 70.760], ["M5", 26.580, 70.760], ["M5", 23.604, 70.760], ["M5", 20.628, 70.760], ["M5", 17.652, 70.760], ["M5", 14.676, 70.760], ["M5", 11.700, 70.760], ["M5", 8.724, 70.760], ["M5", 5.748, 70.760], ["M5", 2.772, 70.760], ["M5", 118.836, 54.760], ["M5", 115.860, 54.760], ["M5", 112.884, 54.760], ["M5", 109.908, 54.760], ["M5", 106.932, 54.760], ["M5", 103.956, 54.760], ["M5", 100.980, 54.760], ["M5", 98.004, 54.760], ["M5", 95.028, 54.760], ["M5", 92.052, 54.760], ["M5", 89.076, 54.760], ["M5", 86.100, 54.760], ["M5", 83.124, 54.760], ["M5", 80.148, 54.760], ["M5", 77.172, 54.760], ["M5", 74.196, 54.760], ["M5", 71.220, 54.760], ["M5", 68.244, 54.760], ["M5", 65.268, 54.760], ["M5", 62.292, 54.760], ["M5", 59.316, 54.760], ["M5", 56.340, 54.760], ["M5", 53.364, 54.760], ["M5", 50.388, 54.760], ["M5", 47.412, 54.760], ["M5", 44.436, 54.760], ["M5", 41.460, 54.760], ["M5", 38.484, 54.760], ["M5", 35.508, 54.760], ["M5", 32.532, 54.760], ["M5", 29.556, 54.760], ["M5", 26.580, 54.760], ["M5", 23.604, 54.760], ["M5", 20.628, 54.760], ["M5", 17.652, 54.760], ["M5", 14.676, 54.760], ["M5", 11.700, 54.760], ["M5", 8.724, 54.760], ["M5", 5.748, 54.760], ["M5", 2.772, 54.760], ["M5", 118.836, 38.760], ["M5", 115.860, 38.760], ["M5", 112.884, 38.760], ["M5", 109.908, 38.760], ["M5", 106.932, 38.760], ["M5", 103.956, 38.760], ["M5", 100.980, 38.760], ["M5", 98.004, 38.760], ["M5", 95.028, 38.760], ["M5", 92.052, 38.760], ["M5", 89.076, 38.760], ["M5", 86.100, 38.760], ["M5", 83.124, 38.760], ["M5", 80.148, 38.760], ["M5", 77.172, 38.760], ["M5", 74.196, 38.760], ["M5", 71.220, 38.760], ["M5", 68.244, 38.760], ["M5", 65.268, 38.760], ["M5", 62.292, 38.760], ["M5", 59.316, 38.760], ["M5", 56.340, 38.760], ["M5", 53.364, 38.760], ["M5", 50.388, 38.760], ["M5", 47.412, 38.760], ["M5", 44.436, 38.760], ["M5", 41.460, 38.760], ["M5", 38.484, 38.760], ["M5", 35.508, 38.760], ["M5", 32.532, 38.760], ["M5", 29.556, 38.760], ["M5", 26.580, 38.760], ["M5", 23.604, 38.760], ["M5", 20.628, 38.760], ["M5", 17.652, 38.760], ["M5", 14.676, 38.760], ["M5", 11.700, 38.760], ["M5", 8.724, 38.760], ["M5", 5.748, 38.760], ["M5", 2.772, 38.760], ["M5", 118.836, 22.760], ["M5", 115.860, 22.760], ["M5", 112.884, 22.760], ["M5", 109.908, 22.760], ["M5", 106.932, 22.760], ["M5", 103.956, 22.760], ["M5", 100.980, 22.760], ["M5", 98.004, 22.760], ["M5", 95.028, 22.760], ["M5", 92.052, 22.760], ["M5", 89.076, 22.760], ["M5", 86.100, 22.760], ["M5", 83.124, 22.760], ["M5", 80.148, 22.760], ["M5", 77.172, 22.760], ["M5", 74.196, 22.760], ["M5", 71.220, 22.760], ["M5", 68.244, 22.760], ["M5", 65.268, 22.760], ["M5", 62.292, 22.760], ["M5", 59.316, 22.760], ["M5", 56.340, 22.760], ["M5", 53.364, 22.760], ["M5", 50.388, 22.760], ["M5", 47.412, 22.760], ["M5", 44.436, 22.760], ["M5", 41.460, 22.760], ["M5", 38.484, 22.760], ["M5", 35.508, 22.760], ["M5", 32.532, 22.760], ["M5", 29.556, 22.760], ["M5", 26.580, 22.760], ["M5", 23.604, 22.760], ["M5", 20.628, 22.760], ["M5", 17.652, 22.760], ["M5", 14.676, 22.760], ["M5", 11.700, 22.760], ["M5", 8.724, 22.760], ["M5", 5.748, 22.760], ["M5", 2.772, 22.760], ["M5", 118.836, 6.760], ["M5", 115.860, 6.760], ["M5", 112.884, 6.760], ["M5", 109.908, 6.760], ["M5", 106.932, 6.760], ["M5", 103.956, 6.760], ["M5", 100.980, 6.760], ["M5", 98.004, 6.760], ["M5", 95.028, 6.760], ["M5", 92.052, 6.760], ["M5", 89.076, 6.760], ["M5", 86.100, 6.760], ["M5", 83.124, 6.760], ["M5", 80.148, 6.760], ["M5", 77.172, 6.760], ["M5", 74.196, 6.760], ["M5", 71.220, 6.760], ["M5", 68.244, 6.760], ["M5", 65.268, 6.760], ["M5", 62.292, 6.760], ["M5", 59.316, 6.760], ["M5", 56.340, 6.760], ["M5", 53.364, 6.760], ["M5", 50.388, 6.760], ["M5", 47.412, 6.760], ["M5", 44.436, 6.760], ["M5", 41.460, 6.760], ["M5", 38.484, 6.760], ["M5", 35.508, 6.760], ["M5", 32.532, 6.760], ["M5", 29.556, 6.760], ["M5", 26.580, 6.760], ["M5", 23.604, 6.760], ["M5", 20.628, 6.760], ["M5", 17.652, 6.760], ["M5", 14.676, 6.760], ["M5", 11.700, 6.760], ["M5", 8.724, 6.760], ["M5", 5.748, 6.760], ["M5", 2.772, 6.760]]
sources.VSS = [["M5", 118.644, 99.560], ["M5", 115.668, 99.560], ["M5", 112.692, 99.560], ["M5", 109.716, 99.560], ["M5", 106.740, 99.560], ["M5", 103.764, 99.560], ["M5", 100.788, 99.560], ["M5", 97.812, 99.560], ["M5", 94.836, 99.560], ["M5", 91.860, 99.560], ["M5", 88.884, 99.560], ["M5", 85.908, 99.560], ["M5", 82.932, 99.560], ["M5", 79.956, 99.560], ["M5", 76.980, 99.560], ["M5", 74.004, 99.560], ["M5", 71.028, 99.560], ["M5", 68.052, 99.560], ["M5", 65.076, 99.560], ["M5", 62.100, 99.560], ["M5", 59.124, 99.560], ["M5", 56.148, 99.560], ["M5", 53.172, 99.560], ["M5", 50.196, 99.560], ["M5", 47.220, 99.560], ["M5", 44.244, 99.560], ["M5", 41.268, 99.560], ["M5", 38.292, 99.560], ["M5", 35.316, 99.560], ["M5", 32.340, 99.560], ["M5", 29.364, 99.560], ["M5", 26.388, 99.560], ["M5", 23.412, 99.560], ["M5", 20.436, 99.560], ["M5", 17.460, 99.560], ["M5", 14.484, 99.560], ["M5", 11.508, 99.560], ["M5", 8.532, 99.560], ["M5", 5.556, 99.560], ["M5", 2.580, 99.560], ["M5", 118.644, 83.560], ["M5", 115.668, 83.560], ["M5", 112.692, 83.560], ["M5", 109.716, 83.560], ["M5", 106.740, 83.560], ["M5", 103.764, 83.560], ["M5", 100.788, 83.560], ["M5", 97.812, 83.560], ["M5", 94.836, 83.560], ["M5", 91.860, 83.560], ["M5", 88.884, 83.560], ["M5", 85.908, 83.560], ["M5", 82.932, 83.560], ["M5", 79.956, 83.560], ["M5", 76.980, 83.560], ["M5", 74.004, 83.560], ["M5", 71.028, 83.560], ["M5", 68.052, 83.560], ["M5", 65.076, 83.560], ["M5", 62.100, 83.560], ["M5", 59.124, 83.560], ["M5", 56.148, 83.560], ["M5", 53.172, 83.560], ["M5", 50.196, 83.560], ["M5", 47.220, 83.560], ["M5", 44.244, 83.560], ["M5", 41.268, 83.560], ["M5", 38.292, 83.560], ["M5", 35.316, 83.560], ["M5", 32.340, 83.560], ["M5", 29.364, 83.560], ["M5", 26.388, 83.560], ["M5", 23.412, 83.560], ["M5", 20.436, 83.560], ["M5", 17.460, 83.560], ["M5", 14.484, 83.560], ["M5", 11.508, 83.560], ["M5", 8.532, 83.560], ["M5", 5.556, 83.560], ["M5", 2.580, 83.560], ["M5", 118.644, 67.560], ["M5", 115.668, 67.560], ["M5", 112.692, 67.560], ["M5", 109.716, 67.560], ["M5", 106.740, 67.560], ["M5", 103.764, 67.560], ["M5", 100.788, 67.560], ["M5", 97.812, 67.560], ["M5", 94.836, 67.560], ["M5", 91.860, 67.560], ["M5", 88.884, 67.560], ["M5", 85.908, 67.560], ["M5", 82.932, 67.560], ["M5", 79.956, 67.560], ["M5", 76.980, 67.560], ["M5", 74.004, 67.560], ["M5", 71.028, 67.560], ["M5", 68.052, 67.560], ["M5", 65.076, 67.560], ["M5", 62.100, 67.560], ["M5", 59.124, 67.560], ["M5", 56.148, 67.560], ["M5", 53.172, 67.560], ["M5", 50.196, 67.560], ["M5", 47.220, 67.560], ["M5", 44.244, 67.560], ["M5", 41.268, 67.560], ["M5", 38.292, 67.560], ["M5", 35.316, 67.560], ["M5", 32.340, 67.560], ["M5", 29.364, 67.560], ["M5", 26.388, 67.560], ["M5", 23.412, 67.560], ["M5", 20.436, 67.560], ["M5", 17.460, 67.560], ["M5", 14.484, 67.560], ["M5", 11.508, 67.560], ["M5", 8.532, 67.560], ["M5", 5.556, 67.560], ["M5", 2.580, 67.560], ["M5", 118.644, 51.560], ["M5", 115.668, 51.560], ["M5", 112.692, 51.560], ["M5", 109.716, 51.560], ["M5", 106.740, 51.560], ["M5", 103.764, 51.560], ["M5", 100.788, 51.560], ["M5", 97.812, 51.560], ["M5", 94.836, 51.560], ["M5", 91.860, 51.560], ["M5", 88.884, 51.560], ["M5", 85.908, 51.560], ["M5", 82.932, 51.560], ["M5", 79.956, 51.560], ["M5", 76.980, 51.560], ["M5", 74.004, 51.560], ["M5", 71.028, 51.560], ["M5", 68.052, 51.560], ["M5", 65.076, 51.560], ["M5", 62.100, 51.560], ["M5", 59.124, 51.560], ["M5", 56.148, 51.560], ["M5", 53.172, 51.560], ["M5", 50.196, 51.560], ["M5", 47.220, 51.560], ["M5", 44.244, 51.560], ["M5", 41.268, 51.560], ["M5", 38.292, 51.560], ["M5", 35.316, 51.560], ["M5", 32.340, 51.560], ["M5", 29.364, 51.560], ["M5", 26.388, 51.560], ["M5", 23.412, 51.560], ["M5", 20.436, 51.560], ["M5", 17.460, 51.560], ["M5", 14.484, 51.560], ["M5", 11.508, 51.560], ["M5", 8.532, 51.560], ["M5", 5.556, 51.560], ["M5", 2.580, 51.560], ["M5", 118.644, 35.560], ["M5", 115.668, 35.560], ["M5", 112.692, 35.560], ["M5", 109.716, 35.560], ["M5", 106.740, 35.560], ["M5", 103.764, 35.560], ["M5", 100.788, 35.560], ["M5", 97.812, 35.560], ["M5", 94.836, 35.560], ["M5", 91.860, 35.560], ["M5", 88.884, 35.560], ["M5", 85.908, 35.560], ["M5", 82.932, 35.560], ["M5", 79.956, 35.560], ["M5", 76.980, 35.560], ["M5", 74.004, 35.560], ["M5", 71.028, 35.560], ["M5", 68.052, 35.560], ["M5", 65.076, 35.560], ["M5", 62.100, 35.560], ["M5", 59.124, 35.560], ["M5", 56.148, 35.560], ["M5", 53.172, 35.560], ["M5", 50.196, 35.560], ["M5", 47.220, 35.560], ["M5", 44.244, 35.560], ["M5", 41.268, 35.560], ["M5", 38.292, 35.560], ["M5", 35.316, 35.560], ["M5", 32.340, 35.560], ["M5", 29.364, 35.560], ["M5", 26.388, 35.560], ["M5", 23.412, 35.560], ["M5", 20.436, 35.560], ["M5", 17.460, 35.560], ["M5", 14.484, 35.560], ["M5", 11.508, 35.560], ["M5", 8.532, 35.560], ["M5", 5.556, 35.560], ["M5", 2.580, 35.560], ["M5", 118.644, 19.560], ["M5", 115.668, 19.560], ["M5", 112.692, 19.560], ["M5", 109.716, 19.560], ["M5", 106.740, 19.560], ["M5", 103.764, 19.560], ["M5", 100.788, 19.560], ["M5", 97.812, 19.560], ["M5", 94.836, 19.560], ["M5", 91.860, 19.560], ["M5", 88.884, 19.560], ["M5", 85.908, 19.560], ["M5", 82.932, 19.560], ["M5", 79.956, 19.560], ["M5", 76.980, 19.560], ["M5", 74.004, 19.560], ["M5", 71.028, 19.560], ["M5", 68.052, 19.560], ["M5", 65.076, 19.560], ["M5", 62.100, 19.560], ["M5", 59.124, 19.560], ["M5", 56.148, 19.560], ["M5", 53.172, 19.560], ["M5", 50.196, 19.560], ["M5", 47.220, 19.560], ["M5", 44.244, 19.560], ["M5", 41.268, 19.560], ["M5", 38.292, 19.560], ["M5", 35.316, 19.560], ["M5", 32.340, 19.560], ["M5", 29.364, 19.560], ["M5", 26.388, 19.560], ["M5", 23.412, 19.560], ["M5", 20.436, 19.560], ["M5", 17.460, 19.560], ["M5", 14.484, 19.560], ["M5", 11.508, 19.560], ["M5", 8.532, 19.560], ["M5", 5.556, 19.560], ["M5", 2.580, 19.560], ["M5", 118.644, 3.560], ["M5", 115.668, 3.560], ["M5", 112.692, 3.560], ["M5", 109.716, 3.560], ["M5", 106.740, 3.560], ["M5", 103.764, 3.560], ["M5", 100.788, 3.560], ["M5", 97.812, 3.560], ["M5", 94.836, 3.560], ["M5", 91.860, 3.560], ["M5", 88.884, 3.560], ["M5", 85.908, 3.560], ["M5", 82.932, 3.560], ["M5", 79.956, 3.560], ["M5", 76.980, 3.560], ["M5", 74.004, 3.560], ["M5", 71.028, 3.560], ["M5", 68.052, 3.560], ["M5", 65.076, 3.560], ["M5", 62.100, 3.560], ["M5", 59.124, 3.560], ["M5", 56.148, 3.560], ["M5", 53.172, 3.560], ["M5", 50.196, 3.560], ["M5", 47.220, 3.560], ["M5", 44.244, 3.560], ["M5", 41.268, 3.560], ["M5", 38.292, 3.560], ["M5", 35.316, 3.560], ["M5", 32.340, 3.560], ["M5", 29.364, 3.560], ["M5", 26.388, 3.560], ["M5", 23.412, 3.560], ["M5", 20.436, 3.560], ["M5", 17.460, 3.560], ["M5", 14.484, 3.560], ["M5", 11.508, 3.560], ["M5", 8.532, 3.560], ["M5", 5.556, 3.560], ["M5", 2.580, 3.560]]
