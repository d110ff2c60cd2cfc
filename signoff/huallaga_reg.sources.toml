# Written by scripts/feed_points.tcl from build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.odb. Do not edit.
# After a change of the die or the grid, rewrite it with
#   openroad -exit scripts/feed_points.tcl   (FEED_ODB=PATH for another database)
# The points are the crossings of the block's TopMetal1 stripes with the chip's
# TopMetal2 straps, where the chip feeds the block.

[power.sources]
VDD = [
  ["TopMetal1", 63.880, 37.800], ["TopMetal1", 63.880, 189.000], ["TopMetal1", 63.880, 340.200], ["TopMetal1", 63.880, 491.400], ["TopMetal1", 63.880, 642.600], ["TopMetal1", 63.880, 793.800], ["TopMetal1", 63.880, 945.000], ["TopMetal1", 63.880, 1096.200], ["TopMetal1", 63.880, 1247.400], ["TopMetal1", 63.880, 1398.600], ["TopMetal1", 63.880, 1549.800], ["TopMetal1", 63.880, 1701.000],
  ["TopMetal1", 139.480, 37.800], ["TopMetal1", 139.480, 189.000], ["TopMetal1", 139.480, 340.200], ["TopMetal1", 139.480, 491.400], ["TopMetal1", 139.480, 642.600], ["TopMetal1", 139.480, 793.800], ["TopMetal1", 139.480, 945.000], ["TopMetal1", 139.480, 1096.200], ["TopMetal1", 139.480, 1247.400], ["TopMetal1", 139.480, 1398.600], ["TopMetal1", 139.480, 1549.800], ["TopMetal1", 139.480, 1701.000],
  ["TopMetal1", 215.080, 37.800], ["TopMetal1", 215.080, 189.000], ["TopMetal1", 215.080, 340.200], ["TopMetal1", 215.080, 491.400], ["TopMetal1", 215.080, 642.600], ["TopMetal1", 215.080, 793.800], ["TopMetal1", 215.080, 945.000], ["TopMetal1", 215.080, 1096.200], ["TopMetal1", 215.080, 1247.400], ["TopMetal1", 215.080, 1398.600], ["TopMetal1", 215.080, 1549.800], ["TopMetal1", 215.080, 1701.000],
  ["TopMetal1", 290.680, 37.800], ["TopMetal1", 290.680, 189.000], ["TopMetal1", 290.680, 340.200], ["TopMetal1", 290.680, 491.400], ["TopMetal1", 290.680, 642.600], ["TopMetal1", 290.680, 793.800], ["TopMetal1", 290.680, 945.000], ["TopMetal1", 290.680, 1096.200], ["TopMetal1", 290.680, 1247.400], ["TopMetal1", 290.680, 1398.600], ["TopMetal1", 290.680, 1549.800], ["TopMetal1", 290.680, 1701.000],
  ["TopMetal1", 366.280, 37.800], ["TopMetal1", 366.280, 189.000], ["TopMetal1", 366.280, 340.200], ["TopMetal1", 366.280, 491.400], ["TopMetal1", 366.280, 642.600], ["TopMetal1", 366.280, 793.800], ["TopMetal1", 366.280, 945.000], ["TopMetal1", 366.280, 1096.200], ["TopMetal1", 366.280, 1247.400], ["TopMetal1", 366.280, 1398.600], ["TopMetal1", 366.280, 1549.800], ["TopMetal1", 366.280, 1701.000],
  ["TopMetal1", 441.880, 37.800], ["TopMetal1", 441.880, 189.000], ["TopMetal1", 441.880, 340.200], ["TopMetal1", 441.880, 491.400], ["TopMetal1", 441.880, 642.600], ["TopMetal1", 441.880, 793.800], ["TopMetal1", 441.880, 945.000], ["TopMetal1", 441.880, 1096.200], ["TopMetal1", 441.880, 1247.400], ["TopMetal1", 441.880, 1398.600], ["TopMetal1", 441.880, 1549.800], ["TopMetal1", 441.880, 1701.000],
  ["TopMetal1", 517.480, 37.800], ["TopMetal1", 517.480, 189.000], ["TopMetal1", 517.480, 340.200], ["TopMetal1", 517.480, 491.400], ["TopMetal1", 517.480, 642.600], ["TopMetal1", 517.480, 793.800], ["TopMetal1", 517.480, 945.000], ["TopMetal1", 517.480, 1096.200], ["TopMetal1", 517.480, 1247.400], ["TopMetal1", 517.480, 1398.600], ["TopMetal1", 517.480, 1549.800], ["TopMetal1", 517.480, 1701.000],
  ["TopMetal1", 593.080, 37.800], ["TopMetal1", 593.080, 189.000], ["TopMetal1", 593.080, 340.200], ["TopMetal1", 593.080, 491.400], ["TopMetal1", 593.080, 642.600], ["TopMetal1", 593.080, 793.800], ["TopMetal1", 593.080, 945.000], ["TopMetal1", 593.080, 1096.200], ["TopMetal1", 593.080, 1247.400], ["TopMetal1", 593.080, 1398.600], ["TopMetal1", 593.080, 1549.800], ["TopMetal1", 593.080, 1701.000],
  ["TopMetal1", 668.680, 37.800], ["TopMetal1", 668.680, 189.000], ["TopMetal1", 668.680, 340.200], ["TopMetal1", 668.680, 491.400], ["TopMetal1", 668.680, 642.600], ["TopMetal1", 668.680, 793.800], ["TopMetal1", 668.680, 945.000], ["TopMetal1", 668.680, 1096.200], ["TopMetal1", 668.680, 1247.400], ["TopMetal1", 668.680, 1398.600], ["TopMetal1", 668.680, 1549.800], ["TopMetal1", 668.680, 1701.000],
  ["TopMetal1", 744.280, 37.800], ["TopMetal1", 744.280, 189.000], ["TopMetal1", 744.280, 340.200], ["TopMetal1", 744.280, 491.400], ["TopMetal1", 744.280, 642.600], ["TopMetal1", 744.280, 793.800], ["TopMetal1", 744.280, 945.000], ["TopMetal1", 744.280, 1096.200], ["TopMetal1", 744.280, 1247.400], ["TopMetal1", 744.280, 1398.600], ["TopMetal1", 744.280, 1549.800], ["TopMetal1", 744.280, 1701.000],
  ["TopMetal1", 819.880, 37.800], ["TopMetal1", 819.880, 189.000], ["TopMetal1", 819.880, 340.200], ["TopMetal1", 819.880, 491.400], ["TopMetal1", 819.880, 642.600], ["TopMetal1", 819.880, 793.800], ["TopMetal1", 819.880, 945.000], ["TopMetal1", 819.880, 1096.200], ["TopMetal1", 819.880, 1247.400], ["TopMetal1", 819.880, 1398.600], ["TopMetal1", 819.880, 1549.800], ["TopMetal1", 819.880, 1701.000],
  ["TopMetal1", 895.480, 37.800], ["TopMetal1", 895.480, 189.000], ["TopMetal1", 895.480, 340.200], ["TopMetal1", 895.480, 491.400], ["TopMetal1", 895.480, 642.600], ["TopMetal1", 895.480, 793.800], ["TopMetal1", 895.480, 945.000], ["TopMetal1", 895.480, 1096.200], ["TopMetal1", 895.480, 1247.400], ["TopMetal1", 895.480, 1398.600], ["TopMetal1", 895.480, 1549.800], ["TopMetal1", 895.480, 1701.000],
  ["TopMetal1", 971.080, 37.800], ["TopMetal1", 971.080, 189.000], ["TopMetal1", 971.080, 340.200], ["TopMetal1", 971.080, 491.400], ["TopMetal1", 971.080, 642.600], ["TopMetal1", 971.080, 793.800], ["TopMetal1", 971.080, 945.000], ["TopMetal1", 971.080, 1096.200], ["TopMetal1", 971.080, 1247.400], ["TopMetal1", 971.080, 1398.600], ["TopMetal1", 971.080, 1549.800], ["TopMetal1", 971.080, 1701.000],
  ["TopMetal1", 1046.680, 37.800], ["TopMetal1", 1046.680, 189.000], ["TopMetal1", 1046.680, 340.200], ["TopMetal1", 1046.680, 491.400], ["TopMetal1", 1046.680, 642.600], ["TopMetal1", 1046.680, 793.800], ["TopMetal1", 1046.680, 945.000], ["TopMetal1", 1046.680, 1096.200], ["TopMetal1", 1046.680, 1247.400], ["TopMetal1", 1046.680, 1398.600], ["TopMetal1", 1046.680, 1549.800], ["TopMetal1", 1046.680, 1701.000],
  ["TopMetal1", 1122.280, 37.800], ["TopMetal1", 1122.280, 189.000], ["TopMetal1", 1122.280, 340.200], ["TopMetal1", 1122.280, 491.400], ["TopMetal1", 1122.280, 642.600], ["TopMetal1", 1122.280, 793.800], ["TopMetal1", 1122.280, 945.000], ["TopMetal1", 1122.280, 1096.200], ["TopMetal1", 1122.280, 1247.400], ["TopMetal1", 1122.280, 1398.600], ["TopMetal1", 1122.280, 1549.800], ["TopMetal1", 1122.280, 1701.000],
  ["TopMetal1", 1197.880, 37.800], ["TopMetal1", 1197.880, 189.000], ["TopMetal1", 1197.880, 340.200], ["TopMetal1", 1197.880, 491.400], ["TopMetal1", 1197.880, 642.600], ["TopMetal1", 1197.880, 793.800], ["TopMetal1", 1197.880, 945.000], ["TopMetal1", 1197.880, 1096.200], ["TopMetal1", 1197.880, 1247.400], ["TopMetal1", 1197.880, 1398.600], ["TopMetal1", 1197.880, 1549.800], ["TopMetal1", 1197.880, 1701.000],
  ["TopMetal1", 1273.480, 37.800], ["TopMetal1", 1273.480, 189.000], ["TopMetal1", 1273.480, 340.200], ["TopMetal1", 1273.480, 491.400], ["TopMetal1", 1273.480, 642.600], ["TopMetal1", 1273.480, 793.800], ["TopMetal1", 1273.480, 945.000], ["TopMetal1", 1273.480, 1096.200], ["TopMetal1", 1273.480, 1247.400], ["TopMetal1", 1273.480, 1398.600], ["TopMetal1", 1273.480, 1549.800], ["TopMetal1", 1273.480, 1701.000],
  ["TopMetal1", 1349.080, 37.800], ["TopMetal1", 1349.080, 189.000], ["TopMetal1", 1349.080, 340.200], ["TopMetal1", 1349.080, 491.400], ["TopMetal1", 1349.080, 642.600], ["TopMetal1", 1349.080, 793.800], ["TopMetal1", 1349.080, 945.000], ["TopMetal1", 1349.080, 1096.200], ["TopMetal1", 1349.080, 1247.400], ["TopMetal1", 1349.080, 1398.600], ["TopMetal1", 1349.080, 1549.800], ["TopMetal1", 1349.080, 1701.000],
  ["TopMetal1", 1424.680, 37.800], ["TopMetal1", 1424.680, 189.000], ["TopMetal1", 1424.680, 340.200], ["TopMetal1", 1424.680, 491.400], ["TopMetal1", 1424.680, 642.600], ["TopMetal1", 1424.680, 793.800], ["TopMetal1", 1424.680, 945.000], ["TopMetal1", 1424.680, 1096.200], ["TopMetal1", 1424.680, 1247.400], ["TopMetal1", 1424.680, 1398.600], ["TopMetal1", 1424.680, 1549.800], ["TopMetal1", 1424.680, 1701.000],
  ["TopMetal1", 1500.280, 37.800], ["TopMetal1", 1500.280, 189.000], ["TopMetal1", 1500.280, 340.200], ["TopMetal1", 1500.280, 491.400], ["TopMetal1", 1500.280, 642.600], ["TopMetal1", 1500.280, 793.800], ["TopMetal1", 1500.280, 945.000], ["TopMetal1", 1500.280, 1096.200], ["TopMetal1", 1500.280, 1247.400], ["TopMetal1", 1500.280, 1398.600], ["TopMetal1", 1500.280, 1549.800], ["TopMetal1", 1500.280, 1701.000],
  ["TopMetal1", 1575.880, 37.800], ["TopMetal1", 1575.880, 189.000], ["TopMetal1", 1575.880, 340.200], ["TopMetal1", 1575.880, 491.400], ["TopMetal1", 1575.880, 642.600], ["TopMetal1", 1575.880, 793.800], ["TopMetal1", 1575.880, 945.000], ["TopMetal1", 1575.880, 1096.200], ["TopMetal1", 1575.880, 1247.400], ["TopMetal1", 1575.880, 1398.600], ["TopMetal1", 1575.880, 1549.800], ["TopMetal1", 1575.880, 1701.000],
  ["TopMetal1", 1651.480, 37.800], ["TopMetal1", 1651.480, 189.000], ["TopMetal1", 1651.480, 340.200], ["TopMetal1", 1651.480, 491.400], ["TopMetal1", 1651.480, 642.600], ["TopMetal1", 1651.480, 793.800], ["TopMetal1", 1651.480, 945.000], ["TopMetal1", 1651.480, 1096.200], ["TopMetal1", 1651.480, 1247.400], ["TopMetal1", 1651.480, 1398.600], ["TopMetal1", 1651.480, 1549.800], ["TopMetal1", 1651.480, 1701.000],
  ["TopMetal1", 1727.080, 37.800], ["TopMetal1", 1727.080, 189.000], ["TopMetal1", 1727.080, 340.200], ["TopMetal1", 1727.080, 491.400], ["TopMetal1", 1727.080, 642.600], ["TopMetal1", 1727.080, 793.800], ["TopMetal1", 1727.080, 945.000], ["TopMetal1", 1727.080, 1096.200], ["TopMetal1", 1727.080, 1247.400], ["TopMetal1", 1727.080, 1398.600], ["TopMetal1", 1727.080, 1549.800], ["TopMetal1", 1727.080, 1701.000],
  ["TopMetal1", 1802.680, 37.800], ["TopMetal1", 1802.680, 189.000], ["TopMetal1", 1802.680, 340.200], ["TopMetal1", 1802.680, 491.400], ["TopMetal1", 1802.680, 642.600], ["TopMetal1", 1802.680, 793.800], ["TopMetal1", 1802.680, 945.000], ["TopMetal1", 1802.680, 1096.200], ["TopMetal1", 1802.680, 1247.400], ["TopMetal1", 1802.680, 1398.600], ["TopMetal1", 1802.680, 1549.800], ["TopMetal1", 1802.680, 1701.000],
  ["TopMetal1", 1878.280, 37.800], ["TopMetal1", 1878.280, 189.000], ["TopMetal1", 1878.280, 340.200], ["TopMetal1", 1878.280, 491.400], ["TopMetal1", 1878.280, 642.600], ["TopMetal1", 1878.280, 793.800], ["TopMetal1", 1878.280, 945.000], ["TopMetal1", 1878.280, 1096.200], ["TopMetal1", 1878.280, 1247.400], ["TopMetal1", 1878.280, 1398.600], ["TopMetal1", 1878.280, 1549.800], ["TopMetal1", 1878.280, 1701.000],
  ["TopMetal1", 1953.880, 37.800], ["TopMetal1", 1953.880, 189.000], ["TopMetal1", 1953.880, 340.200], ["TopMetal1", 1953.880, 491.400], ["TopMetal1", 1953.880, 642.600], ["TopMetal1", 1953.880, 793.800], ["TopMetal1", 1953.880, 945.000], ["TopMetal1", 1953.880, 1096.200], ["TopMetal1", 1953.880, 1247.400], ["TopMetal1", 1953.880, 1398.600], ["TopMetal1", 1953.880, 1549.800], ["TopMetal1", 1953.880, 1701.000],
  ["TopMetal1", 2029.480, 37.800], ["TopMetal1", 2029.480, 189.000], ["TopMetal1", 2029.480, 340.200], ["TopMetal1", 2029.480, 491.400], ["TopMetal1", 2029.480, 642.600], ["TopMetal1", 2029.480, 793.800], ["TopMetal1", 2029.480, 945.000], ["TopMetal1", 2029.480, 1096.200], ["TopMetal1", 2029.480, 1247.400], ["TopMetal1", 2029.480, 1398.600], ["TopMetal1", 2029.480, 1549.800], ["TopMetal1", 2029.480, 1701.000],
  ["TopMetal1", 2105.080, 37.800], ["TopMetal1", 2105.080, 189.000], ["TopMetal1", 2105.080, 340.200], ["TopMetal1", 2105.080, 491.400], ["TopMetal1", 2105.080, 642.600], ["TopMetal1", 2105.080, 793.800], ["TopMetal1", 2105.080, 945.000], ["TopMetal1", 2105.080, 1096.200], ["TopMetal1", 2105.080, 1247.400], ["TopMetal1", 2105.080, 1398.600], ["TopMetal1", 2105.080, 1549.800], ["TopMetal1", 2105.080, 1701.000],
  ["TopMetal1", 2180.680, 37.800], ["TopMetal1", 2180.680, 189.000], ["TopMetal1", 2180.680, 340.200], ["TopMetal1", 2180.680, 491.400], ["TopMetal1", 2180.680, 642.600], ["TopMetal1", 2180.680, 793.800], ["TopMetal1", 2180.680, 945.000], ["TopMetal1", 2180.680, 1096.200], ["TopMetal1", 2180.680, 1247.400], ["TopMetal1", 2180.680, 1398.600], ["TopMetal1", 2180.680, 1549.800], ["TopMetal1", 2180.680, 1701.000],
  ["TopMetal1", 2256.280, 37.800], ["TopMetal1", 2256.280, 189.000], ["TopMetal1", 2256.280, 340.200], ["TopMetal1", 2256.280, 491.400], ["TopMetal1", 2256.280, 642.600], ["TopMetal1", 2256.280, 793.800], ["TopMetal1", 2256.280, 945.000], ["TopMetal1", 2256.280, 1096.200], ["TopMetal1", 2256.280, 1247.400], ["TopMetal1", 2256.280, 1398.600], ["TopMetal1", 2256.280, 1549.800], ["TopMetal1", 2256.280, 1701.000],
]
VSS = [
  ["TopMetal1", 26.080, 113.400], ["TopMetal1", 26.080, 264.600], ["TopMetal1", 26.080, 415.800], ["TopMetal1", 26.080, 567.000], ["TopMetal1", 26.080, 718.200], ["TopMetal1", 26.080, 869.400], ["TopMetal1", 26.080, 1020.600], ["TopMetal1", 26.080, 1171.800], ["TopMetal1", 26.080, 1323.000], ["TopMetal1", 26.080, 1474.200], ["TopMetal1", 26.080, 1625.400], ["TopMetal1", 26.080, 1776.600],
  ["TopMetal1", 101.680, 113.400], ["TopMetal1", 101.680, 264.600], ["TopMetal1", 101.680, 415.800], ["TopMetal1", 101.680, 567.000], ["TopMetal1", 101.680, 718.200], ["TopMetal1", 101.680, 869.400], ["TopMetal1", 101.680, 1020.600], ["TopMetal1", 101.680, 1171.800], ["TopMetal1", 101.680, 1323.000], ["TopMetal1", 101.680, 1474.200], ["TopMetal1", 101.680, 1625.400], ["TopMetal1", 101.680, 1776.600],
  ["TopMetal1", 177.280, 113.400], ["TopMetal1", 177.280, 264.600], ["TopMetal1", 177.280, 415.800], ["TopMetal1", 177.280, 567.000], ["TopMetal1", 177.280, 718.200], ["TopMetal1", 177.280, 869.400], ["TopMetal1", 177.280, 1020.600], ["TopMetal1", 177.280, 1171.800], ["TopMetal1", 177.280, 1323.000], ["TopMetal1", 177.280, 1474.200], ["TopMetal1", 177.280, 1625.400], ["TopMetal1", 177.280, 1776.600],
  ["TopMetal1", 252.880, 113.400], ["TopMetal1", 252.880, 264.600], ["TopMetal1", 252.880, 415.800], ["TopMetal1", 252.880, 567.000], ["TopMetal1", 252.880, 718.200], ["TopMetal1", 252.880, 869.400], ["TopMetal1", 252.880, 1020.600], ["TopMetal1", 252.880, 1171.800], ["TopMetal1", 252.880, 1323.000], ["TopMetal1", 252.880, 1474.200], ["TopMetal1", 252.880, 1625.400], ["TopMetal1", 252.880, 1776.600],
  ["TopMetal1", 328.480, 113.400], ["TopMetal1", 328.480, 264.600], ["TopMetal1", 328.480, 415.800], ["TopMetal1", 328.480, 567.000], ["TopMetal1", 328.480, 718.200], ["TopMetal1", 328.480, 869.400], ["TopMetal1", 328.480, 1020.600], ["TopMetal1", 328.480, 1171.800], ["TopMetal1", 328.480, 1323.000], ["TopMetal1", 328.480, 1474.200], ["TopMetal1", 328.480, 1625.400], ["TopMetal1", 328.480, 1776.600],
  ["TopMetal1", 404.080, 113.400], ["TopMetal1", 404.080, 264.600], ["TopMetal1", 404.080, 415.800], ["TopMetal1", 404.080, 567.000], ["TopMetal1", 404.080, 718.200], ["TopMetal1", 404.080, 869.400], ["TopMetal1", 404.080, 1020.600], ["TopMetal1", 404.080, 1171.800], ["TopMetal1", 404.080, 1323.000], ["TopMetal1", 404.080, 1474.200], ["TopMetal1", 404.080, 1625.400], ["TopMetal1", 404.080, 1776.600],
  ["TopMetal1", 479.680, 113.400], ["TopMetal1", 479.680, 264.600], ["TopMetal1", 479.680, 415.800], ["TopMetal1", 479.680, 567.000], ["TopMetal1", 479.680, 718.200], ["TopMetal1", 479.680, 869.400], ["TopMetal1", 479.680, 1020.600], ["TopMetal1", 479.680, 1171.800], ["TopMetal1", 479.680, 1323.000], ["TopMetal1", 479.680, 1474.200], ["TopMetal1", 479.680, 1625.400], ["TopMetal1", 479.680, 1776.600],
  ["TopMetal1", 555.280, 113.400], ["TopMetal1", 555.280, 264.600], ["TopMetal1", 555.280, 415.800], ["TopMetal1", 555.280, 567.000], ["TopMetal1", 555.280, 718.200], ["TopMetal1", 555.280, 869.400], ["TopMetal1", 555.280, 1020.600], ["TopMetal1", 555.280, 1171.800], ["TopMetal1", 555.280, 1323.000], ["TopMetal1", 555.280, 1474.200], ["TopMetal1", 555.280, 1625.400], ["TopMetal1", 555.280, 1776.600],
  ["TopMetal1", 630.880, 113.400], ["TopMetal1", 630.880, 264.600], ["TopMetal1", 630.880, 415.800], ["TopMetal1", 630.880, 567.000], ["TopMetal1", 630.880, 718.200], ["TopMetal1", 630.880, 869.400], ["TopMetal1", 630.880, 1020.600], ["TopMetal1", 630.880, 1171.800], ["TopMetal1", 630.880, 1323.000], ["TopMetal1", 630.880, 1474.200], ["TopMetal1", 630.880, 1625.400], ["TopMetal1", 630.880, 1776.600],
  ["TopMetal1", 706.480, 113.400], ["TopMetal1", 706.480, 264.600], ["TopMetal1", 706.480, 415.800], ["TopMetal1", 706.480, 567.000], ["TopMetal1", 706.480, 718.200], ["TopMetal1", 706.480, 869.400], ["TopMetal1", 706.480, 1020.600], ["TopMetal1", 706.480, 1171.800], ["TopMetal1", 706.480, 1323.000], ["TopMetal1", 706.480, 1474.200], ["TopMetal1", 706.480, 1625.400], ["TopMetal1", 706.480, 1776.600],
  ["TopMetal1", 782.080, 113.400], ["TopMetal1", 782.080, 264.600], ["TopMetal1", 782.080, 415.800], ["TopMetal1", 782.080, 567.000], ["TopMetal1", 782.080, 718.200], ["TopMetal1", 782.080, 869.400], ["TopMetal1", 782.080, 1020.600], ["TopMetal1", 782.080, 1171.800], ["TopMetal1", 782.080, 1323.000], ["TopMetal1", 782.080, 1474.200], ["TopMetal1", 782.080, 1625.400], ["TopMetal1", 782.080, 1776.600],
  ["TopMetal1", 857.680, 113.400], ["TopMetal1", 857.680, 264.600], ["TopMetal1", 857.680, 415.800], ["TopMetal1", 857.680, 567.000], ["TopMetal1", 857.680, 718.200], ["TopMetal1", 857.680, 869.400], ["TopMetal1", 857.680, 1020.600], ["TopMetal1", 857.680, 1171.800], ["TopMetal1", 857.680, 1323.000], ["TopMetal1", 857.680, 1474.200], ["TopMetal1", 857.680, 1625.400], ["TopMetal1", 857.680, 1776.600],
  ["TopMetal1", 933.280, 113.400], ["TopMetal1", 933.280, 264.600], ["TopMetal1", 933.280, 415.800], ["TopMetal1", 933.280, 567.000], ["TopMetal1", 933.280, 718.200], ["TopMetal1", 933.280, 869.400], ["TopMetal1", 933.280, 1020.600], ["TopMetal1", 933.280, 1171.800], ["TopMetal1", 933.280, 1323.000], ["TopMetal1", 933.280, 1474.200], ["TopMetal1", 933.280, 1625.400], ["TopMetal1", 933.280, 1776.600],
  ["TopMetal1", 1008.880, 113.400], ["TopMetal1", 1008.880, 264.600], ["TopMetal1", 1008.880, 415.800], ["TopMetal1", 1008.880, 567.000], ["TopMetal1", 1008.880, 718.200], ["TopMetal1", 1008.880, 869.400], ["TopMetal1", 1008.880, 1020.600], ["TopMetal1", 1008.880, 1171.800], ["TopMetal1", 1008.880, 1323.000], ["TopMetal1", 1008.880, 1474.200], ["TopMetal1", 1008.880, 1625.400], ["TopMetal1", 1008.880, 1776.600],
  ["TopMetal1", 1084.480, 113.400], ["TopMetal1", 1084.480, 264.600], ["TopMetal1", 1084.480, 415.800], ["TopMetal1", 1084.480, 567.000], ["TopMetal1", 1084.480, 718.200], ["TopMetal1", 1084.480, 869.400], ["TopMetal1", 1084.480, 1020.600], ["TopMetal1", 1084.480, 1171.800], ["TopMetal1", 1084.480, 1323.000], ["TopMetal1", 1084.480, 1474.200], ["TopMetal1", 1084.480, 1625.400], ["TopMetal1", 1084.480, 1776.600],
  ["TopMetal1", 1160.080, 113.400], ["TopMetal1", 1160.080, 264.600], ["TopMetal1", 1160.080, 415.800], ["TopMetal1", 1160.080, 567.000], ["TopMetal1", 1160.080, 718.200], ["TopMetal1", 1160.080, 869.400], ["TopMetal1", 1160.080, 1020.600], ["TopMetal1", 1160.080, 1171.800], ["TopMetal1", 1160.080, 1323.000], ["TopMetal1", 1160.080, 1474.200], ["TopMetal1", 1160.080, 1625.400], ["TopMetal1", 1160.080, 1776.600],
  ["TopMetal1", 1235.680, 113.400], ["TopMetal1", 1235.680, 264.600], ["TopMetal1", 1235.680, 415.800], ["TopMetal1", 1235.680, 567.000], ["TopMetal1", 1235.680, 718.200], ["TopMetal1", 1235.680, 869.400], ["TopMetal1", 1235.680, 1020.600], ["TopMetal1", 1235.680, 1171.800], ["TopMetal1", 1235.680, 1323.000], ["TopMetal1", 1235.680, 1474.200], ["TopMetal1", 1235.680, 1625.400], ["TopMetal1", 1235.680, 1776.600],
  ["TopMetal1", 1311.280, 113.400], ["TopMetal1", 1311.280, 264.600], ["TopMetal1", 1311.280, 415.800], ["TopMetal1", 1311.280, 567.000], ["TopMetal1", 1311.280, 718.200], ["TopMetal1", 1311.280, 869.400], ["TopMetal1", 1311.280, 1020.600], ["TopMetal1", 1311.280, 1171.800], ["TopMetal1", 1311.280, 1323.000], ["TopMetal1", 1311.280, 1474.200], ["TopMetal1", 1311.280, 1625.400], ["TopMetal1", 1311.280, 1776.600],
  ["TopMetal1", 1386.880, 113.400], ["TopMetal1", 1386.880, 264.600], ["TopMetal1", 1386.880, 415.800], ["TopMetal1", 1386.880, 567.000], ["TopMetal1", 1386.880, 718.200], ["TopMetal1", 1386.880, 869.400], ["TopMetal1", 1386.880, 1020.600], ["TopMetal1", 1386.880, 1171.800], ["TopMetal1", 1386.880, 1323.000], ["TopMetal1", 1386.880, 1474.200], ["TopMetal1", 1386.880, 1625.400], ["TopMetal1", 1386.880, 1776.600],
  ["TopMetal1", 1462.480, 113.400], ["TopMetal1", 1462.480, 264.600], ["TopMetal1", 1462.480, 415.800], ["TopMetal1", 1462.480, 567.000], ["TopMetal1", 1462.480, 718.200], ["TopMetal1", 1462.480, 869.400], ["TopMetal1", 1462.480, 1020.600], ["TopMetal1", 1462.480, 1171.800], ["TopMetal1", 1462.480, 1323.000], ["TopMetal1", 1462.480, 1474.200], ["TopMetal1", 1462.480, 1625.400], ["TopMetal1", 1462.480, 1776.600],
  ["TopMetal1", 1538.080, 113.400], ["TopMetal1", 1538.080, 264.600], ["TopMetal1", 1538.080, 415.800], ["TopMetal1", 1538.080, 567.000], ["TopMetal1", 1538.080, 718.200], ["TopMetal1", 1538.080, 869.400], ["TopMetal1", 1538.080, 1020.600], ["TopMetal1", 1538.080, 1171.800], ["TopMetal1", 1538.080, 1323.000], ["TopMetal1", 1538.080, 1474.200], ["TopMetal1", 1538.080, 1625.400], ["TopMetal1", 1538.080, 1776.600],
  ["TopMetal1", 1613.680, 113.400], ["TopMetal1", 1613.680, 264.600], ["TopMetal1", 1613.680, 415.800], ["TopMetal1", 1613.680, 567.000], ["TopMetal1", 1613.680, 718.200], ["TopMetal1", 1613.680, 869.400], ["TopMetal1", 1613.680, 1020.600], ["TopMetal1", 1613.680, 1171.800], ["TopMetal1", 1613.680, 1323.000], ["TopMetal1", 1613.680, 1474.200], ["TopMetal1", 1613.680, 1625.400], ["TopMetal1", 1613.680, 1776.600],
  ["TopMetal1", 1689.280, 113.400], ["TopMetal1", 1689.280, 264.600], ["TopMetal1", 1689.280, 415.800], ["TopMetal1", 1689.280, 567.000], ["TopMetal1", 1689.280, 718.200], ["TopMetal1", 1689.280, 869.400], ["TopMetal1", 1689.280, 1020.600], ["TopMetal1", 1689.280, 1171.800], ["TopMetal1", 1689.280, 1323.000], ["TopMetal1", 1689.280, 1474.200], ["TopMetal1", 1689.280, 1625.400], ["TopMetal1", 1689.280, 1776.600],
  ["TopMetal1", 1764.880, 113.400], ["TopMetal1", 1764.880, 264.600], ["TopMetal1", 1764.880, 415.800], ["TopMetal1", 1764.880, 567.000], ["TopMetal1", 1764.880, 718.200], ["TopMetal1", 1764.880, 869.400], ["TopMetal1", 1764.880, 1020.600], ["TopMetal1", 1764.880, 1171.800], ["TopMetal1", 1764.880, 1323.000], ["TopMetal1", 1764.880, 1474.200], ["TopMetal1", 1764.880, 1625.400], ["TopMetal1", 1764.880, 1776.600],
  ["TopMetal1", 1840.480, 113.400], ["TopMetal1", 1840.480, 264.600], ["TopMetal1", 1840.480, 415.800], ["TopMetal1", 1840.480, 567.000], ["TopMetal1", 1840.480, 718.200], ["TopMetal1", 1840.480, 869.400], ["TopMetal1", 1840.480, 1020.600], ["TopMetal1", 1840.480, 1171.800], ["TopMetal1", 1840.480, 1323.000], ["TopMetal1", 1840.480, 1474.200], ["TopMetal1", 1840.480, 1625.400], ["TopMetal1", 1840.480, 1776.600],
  ["TopMetal1", 1916.080, 113.400], ["TopMetal1", 1916.080, 264.600], ["TopMetal1", 1916.080, 415.800], ["TopMetal1", 1916.080, 567.000], ["TopMetal1", 1916.080, 718.200], ["TopMetal1", 1916.080, 869.400], ["TopMetal1", 1916.080, 1020.600], ["TopMetal1", 1916.080, 1171.800], ["TopMetal1", 1916.080, 1323.000], ["TopMetal1", 1916.080, 1474.200], ["TopMetal1", 1916.080, 1625.400], ["TopMetal1", 1916.080, 1776.600],
  ["TopMetal1", 1991.680, 113.400], ["TopMetal1", 1991.680, 264.600], ["TopMetal1", 1991.680, 415.800], ["TopMetal1", 1991.680, 567.000], ["TopMetal1", 1991.680, 718.200], ["TopMetal1", 1991.680, 869.400], ["TopMetal1", 1991.680, 1020.600], ["TopMetal1", 1991.680, 1171.800], ["TopMetal1", 1991.680, 1323.000], ["TopMetal1", 1991.680, 1474.200], ["TopMetal1", 1991.680, 1625.400], ["TopMetal1", 1991.680, 1776.600],
  ["TopMetal1", 2067.280, 113.400], ["TopMetal1", 2067.280, 264.600], ["TopMetal1", 2067.280, 415.800], ["TopMetal1", 2067.280, 567.000], ["TopMetal1", 2067.280, 718.200], ["TopMetal1", 2067.280, 869.400], ["TopMetal1", 2067.280, 1020.600], ["TopMetal1", 2067.280, 1171.800], ["TopMetal1", 2067.280, 1323.000], ["TopMetal1", 2067.280, 1474.200], ["TopMetal1", 2067.280, 1625.400], ["TopMetal1", 2067.280, 1776.600],
  ["TopMetal1", 2142.880, 113.400], ["TopMetal1", 2142.880, 264.600], ["TopMetal1", 2142.880, 415.800], ["TopMetal1", 2142.880, 567.000], ["TopMetal1", 2142.880, 718.200], ["TopMetal1", 2142.880, 869.400], ["TopMetal1", 2142.880, 1020.600], ["TopMetal1", 2142.880, 1171.800], ["TopMetal1", 2142.880, 1323.000], ["TopMetal1", 2142.880, 1474.200], ["TopMetal1", 2142.880, 1625.400], ["TopMetal1", 2142.880, 1776.600],
  ["TopMetal1", 2218.480, 113.400], ["TopMetal1", 2218.480, 264.600], ["TopMetal1", 2218.480, 415.800], ["TopMetal1", 2218.480, 567.000], ["TopMetal1", 2218.480, 718.200], ["TopMetal1", 2218.480, 869.400], ["TopMetal1", 2218.480, 1020.600], ["TopMetal1", 2218.480, 1171.800], ["TopMetal1", 2218.480, 1323.000], ["TopMetal1", 2218.480, 1474.200], ["TopMetal1", 2218.480, 1625.400], ["TopMetal1", 2218.480, 1776.600],
  ["TopMetal1", 2294.080, 113.400], ["TopMetal1", 2294.080, 264.600], ["TopMetal1", 2294.080, 415.800], ["TopMetal1", 2294.080, 567.000], ["TopMetal1", 2294.080, 718.200], ["TopMetal1", 2294.080, 869.400], ["TopMetal1", 2294.080, 1020.600], ["TopMetal1", 2294.080, 1171.800], ["TopMetal1", 2294.080, 1323.000], ["TopMetal1", 2294.080, 1474.200], ["TopMetal1", 2294.080, 1625.400], ["TopMetal1", 2294.080, 1776.600],
]
