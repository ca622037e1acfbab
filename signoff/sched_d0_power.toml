# ====================================================================
# sched_d0_power.toml : feed points, written by scripts/power_sources.py
# ====================================================================
# Generated from the final DEF; do not edit by hand.
[power]
sources.VDD = [
  ["TopMetal1", 33.560, 18.900],
  ["TopMetal1", 61.480, 18.900],
  ["TopMetal1", 137.080, 18.900],
  ["TopMetal1", 212.680, 18.900],
  ["TopMetal1", 288.280, 18.900],
  ["TopMetal1", 363.880, 18.900],
  ["TopMetal1", 439.480, 18.900],
  ["TopMetal1", 515.080, 18.900],
  ["TopMetal1", 590.680, 18.900],
  ["TopMetal1", 666.280, 18.900],
  ["TopMetal1", 741.880, 18.900],
  ["TopMetal1", 817.480, 18.900],
  ["TopMetal1", 893.080, 18.900],
  ["TopMetal1", 968.680, 18.900],
  ["TopMetal1", 1044.280, 18.900],
  ["TopMetal1", 1119.880, 18.900],
  ["TopMetal1", 1195.480, 18.900],
  ["TopMetal1", 1271.080, 18.900],
  ["TopMetal1", 1346.680, 18.900],
  ["TopMetal1", 1422.280, 18.900],
  ["TopMetal1", 1497.880, 18.900],
  ["TopMetal1", 1573.480, 18.900],
  ["TopMetal1", 33.560, 94.500],
  ["TopMetal1", 61.480, 94.500],
  ["TopMetal1", 137.080, 94.500],
  ["TopMetal1", 212.680, 94.500],
  ["TopMetal1", 288.280, 94.500],
  ["TopMetal1", 363.880, 94.500],
  ["TopMetal1", 439.480, 94.500],
  ["TopMetal1", 515.080, 94.500],
  ["TopMetal1", 590.680, 94.500],
  ["TopMetal1", 666.280, 94.500],
  ["TopMetal1", 741.880, 94.500],
  ["TopMetal1", 817.480, 94.500],
  ["TopMetal1", 893.080, 94.500],
  ["TopMetal1", 968.680, 94.500],
  ["TopMetal1", 1044.280, 94.500],
  ["TopMetal1", 1119.880, 94.500],
  ["TopMetal1", 1195.480, 94.500],
  ["TopMetal1", 1271.080, 94.500],
  ["TopMetal1", 1346.680, 94.500],
  ["TopMetal1", 1422.280, 94.500],
  ["TopMetal1", 1497.880, 94.500],
  ["TopMetal1", 1573.480, 94.500],
  ["TopMetal1", 33.560, 170.100],
  ["TopMetal1", 61.480, 170.100],
  ["TopMetal1", 137.080, 170.100],
  ["TopMetal1", 212.680, 170.100],
  ["TopMetal1", 288.280, 170.100],
  ["TopMetal1", 363.880, 170.100],
  ["TopMetal1", 439.480, 170.100],
  ["TopMetal1", 515.080, 170.100],
  ["TopMetal1", 590.680, 170.100],
  ["TopMetal1", 666.280, 170.100],
  ["TopMetal1", 741.880, 170.100],
  ["TopMetal1", 817.480, 170.100],
  ["TopMetal1", 893.080, 170.100],
  ["TopMetal1", 968.680, 170.100],
  ["TopMetal1", 1044.280, 170.100],
  ["TopMetal1", 1119.880, 170.100],
  ["TopMetal1", 1195.480, 170.100],
  ["TopMetal1", 1271.080, 170.100],
  ["TopMetal1", 1346.680, 170.100],
  ["TopMetal1", 1422.280, 170.100],
  ["TopMetal1", 1497.880, 170.100],
  ["TopMetal1", 1573.480, 170.100],
  ["TopMetal1", 33.560, 245.700],
  ["TopMetal1", 61.480, 245.700],
  ["TopMetal1", 137.080, 245.700],
  ["TopMetal1", 212.680, 245.700],
  ["TopMetal1", 288.280, 245.700],
  ["TopMetal1", 363.880, 245.700],
  ["TopMetal1", 439.480, 245.700],
  ["TopMetal1", 515.080, 245.700],
  ["TopMetal1", 590.680, 245.700],
  ["TopMetal1", 666.280, 245.700],
  ["TopMetal1", 741.880, 245.700],
  ["TopMetal1", 817.480, 245.700],
  ["TopMetal1", 893.080, 245.700],
  ["TopMetal1", 968.680, 245.700],
  ["TopMetal1", 1044.280, 245.700],
  ["TopMetal1", 1119.880, 245.700],
  ["TopMetal1", 1195.480, 245.700],
  ["TopMetal1", 1271.080, 245.700],
  ["TopMetal1", 1346.680, 245.700],
  ["TopMetal1", 1422.280, 245.700],
  ["TopMetal1", 1497.880, 245.700],
  ["TopMetal1", 1573.480, 245.700],
  ["TopMetal1", 33.560, 321.300],
  ["TopMetal1", 61.480, 321.300],
  ["TopMetal1", 137.080, 321.300],
  ["TopMetal1", 212.680, 321.300],
  ["TopMetal1", 288.280, 321.300],
  ["TopMetal1", 363.880, 321.300],
  ["TopMetal1", 439.480, 321.300],
  ["TopMetal1", 515.080, 321.300],
  ["TopMetal1", 590.680, 321.300],
  ["TopMetal1", 666.280, 321.300],
  ["TopMetal1", 741.880, 321.300],
  ["TopMetal1", 817.480, 321.300],
  ["TopMetal1", 893.080, 321.300],
  ["TopMetal1", 968.680, 321.300],
  ["TopMetal1", 1044.280, 321.300],
  ["TopMetal1", 1119.880, 321.300],
  ["TopMetal1", 1195.480, 321.300],
  ["TopMetal1", 1271.080, 321.300],
  ["TopMetal1", 1346.680, 321.300],
  ["TopMetal1", 1422.280, 321.300],
  ["TopMetal1", 1497.880, 321.300],
  ["TopMetal1", 1573.480, 321.300],
  ["TopMetal1", 33.560, 396.900],
  ["TopMetal1", 61.480, 396.900],
  ["TopMetal1", 137.080, 396.900],
  ["TopMetal1", 212.680, 396.900],
  ["TopMetal1", 288.280, 396.900],
  ["TopMetal1", 363.880, 396.900],
  ["TopMetal1", 439.480, 396.900],
  ["TopMetal1", 515.080, 396.900],
  ["TopMetal1", 590.680, 396.900],
  ["TopMetal1", 666.280, 396.900],
  ["TopMetal1", 741.880, 396.900],
  ["TopMetal1", 817.480, 396.900],
  ["TopMetal1", 893.080, 396.900],
  ["TopMetal1", 968.680, 396.900],
  ["TopMetal1", 1044.280, 396.900],
  ["TopMetal1", 1119.880, 396.900],
  ["TopMetal1", 1195.480, 396.900],
  ["TopMetal1", 1271.080, 396.900],
  ["TopMetal1", 1346.680, 396.900],
  ["TopMetal1", 1422.280, 396.900],
  ["TopMetal1", 1497.880, 396.900],
  ["TopMetal1", 1573.480, 396.900],
  ["TopMetal1", 33.560, 472.500],
  ["TopMetal1", 61.480, 472.500],
  ["TopMetal1", 137.080, 472.500],
  ["TopMetal1", 212.680, 472.500],
  ["TopMetal1", 288.280, 472.500],
  ["TopMetal1", 363.880, 472.500],
  ["TopMetal1", 439.480, 472.500],
  ["TopMetal1", 515.080, 472.500],
  ["TopMetal1", 590.680, 472.500],
  ["TopMetal1", 666.280, 472.500],
  ["TopMetal1", 741.880, 472.500],
  ["TopMetal1", 817.480, 472.500],
  ["TopMetal1", 893.080, 472.500],
  ["TopMetal1", 968.680, 472.500],
  ["TopMetal1", 1044.280, 472.500],
  ["TopMetal1", 1119.880, 472.500],
  ["TopMetal1", 1195.480, 472.500],
  ["TopMetal1", 1271.080, 472.500],
  ["TopMetal1", 1346.680, 472.500],
  ["TopMetal1", 1422.280, 472.500],
  ["TopMetal1", 1497.880, 472.500],
  ["TopMetal1", 1573.480, 472.500],
  ["TopMetal1", 1590.800, 472.500],
  ["TopMetal1", 33.560, 548.100],
  ["TopMetal1", 61.480, 548.100],
  ["TopMetal1", 137.080, 548.100],
  ["TopMetal1", 212.680, 548.100],
  ["TopMetal1", 288.280, 548.100],
  ["TopMetal1", 363.880, 548.100],
  ["TopMetal1", 439.480, 548.100],
  ["TopMetal1", 515.080, 548.100],
  ["TopMetal1", 590.680, 548.100],
  ["TopMetal1", 666.280, 548.100],
  ["TopMetal1", 741.880, 548.100],
  ["TopMetal1", 817.480, 548.100],
  ["TopMetal1", 893.080, 548.100],
  ["TopMetal1", 968.680, 548.100],
  ["TopMetal1", 1044.280, 548.100],
  ["TopMetal1", 1119.880, 548.100],
  ["TopMetal1", 1195.480, 548.100],
  ["TopMetal1", 1271.080, 548.100],
  ["TopMetal1", 1346.680, 548.100],
  ["TopMetal1", 1422.280, 548.100],
  ["TopMetal1", 1497.880, 548.100],
  ["TopMetal1", 1573.480, 548.100],
  ["TopMetal1", 1590.800, 548.100],
  ["TopMetal1", 33.560, 623.700],
  ["TopMetal1", 61.480, 623.700],
  ["TopMetal1", 137.080, 623.700],
  ["TopMetal1", 212.680, 623.700],
  ["TopMetal1", 288.280, 623.700],
  ["TopMetal1", 363.880, 623.700],
  ["TopMetal1", 439.480, 623.700],
  ["TopMetal1", 515.080, 623.700],
  ["TopMetal1", 590.680, 623.700],
  ["TopMetal1", 666.280, 623.700],
  ["TopMetal1", 741.880, 623.700],
  ["TopMetal1", 817.480, 623.700],
  ["TopMetal1", 893.080, 623.700],
  ["TopMetal1", 968.680, 623.700],
  ["TopMetal1", 1044.280, 623.700],
  ["TopMetal1", 1119.880, 623.700],
  ["TopMetal1", 1195.480, 623.700],
  ["TopMetal1", 1271.080, 623.700],
  ["TopMetal1", 1346.680, 623.700],
  ["TopMetal1", 1422.280, 623.700],
  ["TopMetal1", 1497.880, 623.700],
  ["TopMetal1", 1573.480, 623.700],
  ["TopMetal1", 1590.800, 623.700],
  ["TopMetal1", 33.560, 699.300],
  ["TopMetal1", 61.480, 699.300],
  ["TopMetal1", 137.080, 699.300],
  ["TopMetal1", 212.680, 699.300],
  ["TopMetal1", 288.280, 699.300],
  ["TopMetal1", 363.880, 699.300],
  ["TopMetal1", 439.480, 699.300],
  ["TopMetal1", 515.080, 699.300],
  ["TopMetal1", 590.680, 699.300],
  ["TopMetal1", 666.280, 699.300],
  ["TopMetal1", 741.880, 699.300],
  ["TopMetal1", 817.480, 699.300],
  ["TopMetal1", 893.080, 699.300],
  ["TopMetal1", 968.680, 699.300],
  ["TopMetal1", 1044.280, 699.300],
  ["TopMetal1", 1119.880, 699.300],
  ["TopMetal1", 1195.480, 699.300],
  ["TopMetal1", 1271.080, 699.300],
  ["TopMetal1", 1346.680, 699.300],
  ["TopMetal1", 1422.280, 699.300],
  ["TopMetal1", 1497.880, 699.300],
  ["TopMetal1", 1573.480, 699.300],
  ["TopMetal1", 1590.800, 699.300],
  ["TopMetal1", 33.560, 774.900],
  ["TopMetal1", 61.480, 774.900],
  ["TopMetal1", 137.080, 774.900],
  ["TopMetal1", 212.680, 774.900],
  ["TopMetal1", 288.280, 774.900],
  ["TopMetal1", 363.880, 774.900],
  ["TopMetal1", 439.480, 774.900],
  ["TopMetal1", 515.080, 774.900],
  ["TopMetal1", 590.680, 774.900],
  ["TopMetal1", 666.280, 774.900],
  ["TopMetal1", 741.880, 774.900],
  ["TopMetal1", 817.480, 774.900],
  ["TopMetal1", 893.080, 774.900],
  ["TopMetal1", 968.680, 774.900],
  ["TopMetal1", 1044.280, 774.900],
  ["TopMetal1", 1119.880, 774.900],
  ["TopMetal1", 1195.480, 774.900],
  ["TopMetal1", 1271.080, 774.900],
  ["TopMetal1", 1346.680, 774.900],
  ["TopMetal1", 1422.280, 774.900],
  ["TopMetal1", 1497.880, 774.900],
  ["TopMetal1", 1573.480, 774.900],
  ["TopMetal1", 1590.800, 774.900],
  ["TopMetal1", 33.560, 850.500],
  ["TopMetal1", 61.480, 850.500],
  ["TopMetal1", 137.080, 850.500],
  ["TopMetal1", 212.680, 850.500],
  ["TopMetal1", 288.280, 850.500],
  ["TopMetal1", 363.880, 850.500],
  ["TopMetal1", 439.480, 850.500],
  ["TopMetal1", 515.080, 850.500],
  ["TopMetal1", 590.680, 850.500],
  ["TopMetal1", 666.280, 850.500],
  ["TopMetal1", 741.880, 850.500],
  ["TopMetal1", 817.480, 850.500],
  ["TopMetal1", 893.080, 850.500],
  ["TopMetal1", 968.680, 850.500],
  ["TopMetal1", 1044.280, 850.500],
  ["TopMetal1", 1119.880, 850.500],
  ["TopMetal1", 1195.480, 850.500],
  ["TopMetal1", 1271.080, 850.500],
  ["TopMetal1", 1346.680, 850.500],
  ["TopMetal1", 1422.280, 850.500],
  ["TopMetal1", 1497.880, 850.500],
  ["TopMetal1", 1573.480, 850.500],
  ["TopMetal1", 33.560, 926.100],
  ["TopMetal1", 61.480, 926.100],
  ["TopMetal1", 137.080, 926.100],
  ["TopMetal1", 212.680, 926.100],
  ["TopMetal1", 288.280, 926.100],
  ["TopMetal1", 363.880, 926.100],
  ["TopMetal1", 439.480, 926.100],
  ["TopMetal1", 515.080, 926.100],
  ["TopMetal1", 590.680, 926.100],
  ["TopMetal1", 666.280, 926.100],
  ["TopMetal1", 741.880, 926.100],
  ["TopMetal1", 817.480, 926.100],
  ["TopMetal1", 893.080, 926.100],
  ["TopMetal1", 968.680, 926.100],
  ["TopMetal1", 1044.280, 926.100],
  ["TopMetal1", 1119.880, 926.100],
  ["TopMetal1", 1195.480, 926.100],
  ["TopMetal1", 1271.080, 926.100],
  ["TopMetal1", 1346.680, 926.100],
  ["TopMetal1", 1422.280, 926.100],
  ["TopMetal1", 1497.880, 926.100],
  ["TopMetal1", 1573.480, 926.100],
  ["TopMetal1", 33.560, 1001.700],
  ["TopMetal1", 61.480, 1001.700],
  ["TopMetal1", 137.080, 1001.700],
  ["TopMetal1", 212.680, 1001.700],
  ["TopMetal1", 288.280, 1001.700],
  ["TopMetal1", 363.880, 1001.700],
  ["TopMetal1", 439.480, 1001.700],
  ["TopMetal1", 515.080, 1001.700],
  ["TopMetal1", 590.680, 1001.700],
  ["TopMetal1", 666.280, 1001.700],
  ["TopMetal1", 741.880, 1001.700],
  ["TopMetal1", 817.480, 1001.700],
  ["TopMetal1", 893.080, 1001.700],
  ["TopMetal1", 968.680, 1001.700],
  ["TopMetal1", 1044.280, 1001.700],
  ["TopMetal1", 1119.880, 1001.700],
  ["TopMetal1", 1195.480, 1001.700],
  ["TopMetal1", 1271.080, 1001.700],
  ["TopMetal1", 1346.680, 1001.700],
  ["TopMetal1", 1422.280, 1001.700],
  ["TopMetal1", 1497.880, 1001.700],
  ["TopMetal1", 1573.480, 1001.700],
  ["TopMetal1", 33.560, 1077.300],
  ["TopMetal1", 61.480, 1077.300],
  ["TopMetal1", 137.080, 1077.300],
  ["TopMetal1", 212.680, 1077.300],
  ["TopMetal1", 288.280, 1077.300],
  ["TopMetal1", 363.880, 1077.300],
  ["TopMetal1", 439.480, 1077.300],
  ["TopMetal1", 515.080, 1077.300],
  ["TopMetal1", 590.680, 1077.300],
  ["TopMetal1", 666.280, 1077.300],
  ["TopMetal1", 741.880, 1077.300],
  ["TopMetal1", 817.480, 1077.300],
  ["TopMetal1", 893.080, 1077.300],
  ["TopMetal1", 968.680, 1077.300],
  ["TopMetal1", 1044.280, 1077.300],
  ["TopMetal1", 1119.880, 1077.300],
  ["TopMetal1", 1195.480, 1077.300],
  ["TopMetal1", 1271.080, 1077.300],
  ["TopMetal1", 1346.680, 1077.300],
  ["TopMetal1", 1422.280, 1077.300],
  ["TopMetal1", 1497.880, 1077.300],
  ["TopMetal1", 1573.480, 1077.300],
  ["TopMetal1", 33.560, 1152.900],
  ["TopMetal1", 61.480, 1152.900],
  ["TopMetal1", 137.080, 1152.900],
  ["TopMetal1", 212.680, 1152.900],
  ["TopMetal1", 288.280, 1152.900],
  ["TopMetal1", 363.880, 1152.900],
  ["TopMetal1", 439.480, 1152.900],
  ["TopMetal1", 515.080, 1152.900],
  ["TopMetal1", 590.680, 1152.900],
  ["TopMetal1", 666.280, 1152.900],
  ["TopMetal1", 741.880, 1152.900],
  ["TopMetal1", 817.480, 1152.900],
  ["TopMetal1", 893.080, 1152.900],
  ["TopMetal1", 968.680, 1152.900],
  ["TopMetal1", 1044.280, 1152.900],
  ["TopMetal1", 1119.880, 1152.900],
  ["TopMetal1", 1195.480, 1152.900],
  ["TopMetal1", 1271.080, 1152.900],
  ["TopMetal1", 1346.680, 1152.900],
  ["TopMetal1", 1422.280, 1152.900],
  ["TopMetal1", 1497.880, 1152.900],
  ["TopMetal1", 1573.480, 1152.900],
  ["TopMetal1", 33.560, 1228.500],
  ["TopMetal1", 61.480, 1228.500],
  ["TopMetal1", 137.080, 1228.500],
  ["TopMetal1", 212.680, 1228.500],
  ["TopMetal1", 288.280, 1228.500],
  ["TopMetal1", 363.880, 1228.500],
  ["TopMetal1", 439.480, 1228.500],
  ["TopMetal1", 515.080, 1228.500],
  ["TopMetal1", 590.680, 1228.500],
  ["TopMetal1", 666.280, 1228.500],
  ["TopMetal1", 741.880, 1228.500],
  ["TopMetal1", 817.480, 1228.500],
  ["TopMetal1", 893.080, 1228.500],
  ["TopMetal1", 968.680, 1228.500],
  ["TopMetal1", 1044.280, 1228.500],
  ["TopMetal1", 1119.880, 1228.500],
  ["TopMetal1", 1195.480, 1228.500],
  ["TopMetal1", 1271.080, 1228.500],
  ["TopMetal1", 1346.680, 1228.500],
  ["TopMetal1", 1422.280, 1228.500],
  ["TopMetal1", 1497.880, 1228.500],
  ["TopMetal1", 1573.480, 1228.500],
]
sources.VSS = [
  ["TopMetal1", 23.680, 56.700],
  ["TopMetal1", 99.280, 56.700],
  ["TopMetal1", 174.880, 56.700],
  ["TopMetal1", 250.480, 56.700],
  ["TopMetal1", 326.080, 56.700],
  ["TopMetal1", 401.680, 56.700],
  ["TopMetal1", 477.280, 56.700],
  ["TopMetal1", 552.880, 56.700],
  ["TopMetal1", 628.480, 56.700],
  ["TopMetal1", 704.080, 56.700],
  ["TopMetal1", 779.680, 56.700],
  ["TopMetal1", 855.280, 56.700],
  ["TopMetal1", 930.880, 56.700],
  ["TopMetal1", 1006.480, 56.700],
  ["TopMetal1", 1082.080, 56.700],
  ["TopMetal1", 1157.680, 56.700],
  ["TopMetal1", 1233.280, 56.700],
  ["TopMetal1", 1308.880, 56.700],
  ["TopMetal1", 1384.480, 56.700],
  ["TopMetal1", 1460.080, 56.700],
  ["TopMetal1", 1535.680, 56.700],
  ["TopMetal1", 23.680, 132.300],
  ["TopMetal1", 99.280, 132.300],
  ["TopMetal1", 174.880, 132.300],
  ["TopMetal1", 250.480, 132.300],
  ["TopMetal1", 326.080, 132.300],
  ["TopMetal1", 401.680, 132.300],
  ["TopMetal1", 477.280, 132.300],
  ["TopMetal1", 552.880, 132.300],
  ["TopMetal1", 628.480, 132.300],
  ["TopMetal1", 704.080, 132.300],
  ["TopMetal1", 779.680, 132.300],
  ["TopMetal1", 855.280, 132.300],
  ["TopMetal1", 930.880, 132.300],
  ["TopMetal1", 1006.480, 132.300],
  ["TopMetal1", 1082.080, 132.300],
  ["TopMetal1", 1157.680, 132.300],
  ["TopMetal1", 1233.280, 132.300],
  ["TopMetal1", 1308.880, 132.300],
  ["TopMetal1", 1384.480, 132.300],
  ["TopMetal1", 1460.080, 132.300],
  ["TopMetal1", 1535.680, 132.300],
  ["TopMetal1", 23.680, 207.900],
  ["TopMetal1", 99.280, 207.900],
  ["TopMetal1", 174.880, 207.900],
  ["TopMetal1", 250.480, 207.900],
  ["TopMetal1", 326.080, 207.900],
  ["TopMetal1", 401.680, 207.900],
  ["TopMetal1", 477.280, 207.900],
  ["TopMetal1", 552.880, 207.900],
  ["TopMetal1", 628.480, 207.900],
  ["TopMetal1", 704.080, 207.900],
  ["TopMetal1", 779.680, 207.900],
  ["TopMetal1", 855.280, 207.900],
  ["TopMetal1", 930.880, 207.900],
  ["TopMetal1", 1006.480, 207.900],
  ["TopMetal1", 1082.080, 207.900],
  ["TopMetal1", 1157.680, 207.900],
  ["TopMetal1", 1233.280, 207.900],
  ["TopMetal1", 1308.880, 207.900],
  ["TopMetal1", 1384.480, 207.900],
  ["TopMetal1", 1460.080, 207.900],
  ["TopMetal1", 1535.680, 207.900],
  ["TopMetal1", 23.680, 283.500],
  ["TopMetal1", 99.280, 283.500],
  ["TopMetal1", 174.880, 283.500],
  ["TopMetal1", 250.480, 283.500],
  ["TopMetal1", 326.080, 283.500],
  ["TopMetal1", 401.680, 283.500],
  ["TopMetal1", 477.280, 283.500],
  ["TopMetal1", 552.880, 283.500],
  ["TopMetal1", 628.480, 283.500],
  ["TopMetal1", 704.080, 283.500],
  ["TopMetal1", 779.680, 283.500],
  ["TopMetal1", 855.280, 283.500],
  ["TopMetal1", 930.880, 283.500],
  ["TopMetal1", 1006.480, 283.500],
  ["TopMetal1", 1082.080, 283.500],
  ["TopMetal1", 1157.680, 283.500],
  ["TopMetal1", 1233.280, 283.500],
  ["TopMetal1", 1308.880, 283.500],
  ["TopMetal1", 1384.480, 283.500],
  ["TopMetal1", 1460.080, 283.500],
  ["TopMetal1", 1535.680, 283.500],
  ["TopMetal1", 23.680, 359.100],
  ["TopMetal1", 99.280, 359.100],
  ["TopMetal1", 174.880, 359.100],
  ["TopMetal1", 250.480, 359.100],
  ["TopMetal1", 326.080, 359.100],
  ["TopMetal1", 401.680, 359.100],
  ["TopMetal1", 477.280, 359.100],
  ["TopMetal1", 552.880, 359.100],
  ["TopMetal1", 628.480, 359.100],
  ["TopMetal1", 704.080, 359.100],
  ["TopMetal1", 779.680, 359.100],
  ["TopMetal1", 855.280, 359.100],
  ["TopMetal1", 930.880, 359.100],
  ["TopMetal1", 1006.480, 359.100],
  ["TopMetal1", 1082.080, 359.100],
  ["TopMetal1", 1157.680, 359.100],
  ["TopMetal1", 1233.280, 359.100],
  ["TopMetal1", 1308.880, 359.100],
  ["TopMetal1", 1384.480, 359.100],
  ["TopMetal1", 1460.080, 359.100],
  ["TopMetal1", 1535.680, 359.100],
  ["TopMetal1", 23.680, 434.700],
  ["TopMetal1", 99.280, 434.700],
  ["TopMetal1", 174.880, 434.700],
  ["TopMetal1", 250.480, 434.700],
  ["TopMetal1", 326.080, 434.700],
  ["TopMetal1", 401.680, 434.700],
  ["TopMetal1", 477.280, 434.700],
  ["TopMetal1", 552.880, 434.700],
  ["TopMetal1", 628.480, 434.700],
  ["TopMetal1", 704.080, 434.700],
  ["TopMetal1", 779.680, 434.700],
  ["TopMetal1", 855.280, 434.700],
  ["TopMetal1", 930.880, 434.700],
  ["TopMetal1", 1006.480, 434.700],
  ["TopMetal1", 1082.080, 434.700],
  ["TopMetal1", 1157.680, 434.700],
  ["TopMetal1", 1233.280, 434.700],
  ["TopMetal1", 1308.880, 434.700],
  ["TopMetal1", 1384.480, 434.700],
  ["TopMetal1", 1460.080, 434.700],
  ["TopMetal1", 1535.680, 434.700],
  ["TopMetal1", 1595.360, 434.700],
  ["TopMetal1", 23.680, 510.300],
  ["TopMetal1", 99.280, 510.300],
  ["TopMetal1", 174.880, 510.300],
  ["TopMetal1", 250.480, 510.300],
  ["TopMetal1", 326.080, 510.300],
  ["TopMetal1", 401.680, 510.300],
  ["TopMetal1", 477.280, 510.300],
  ["TopMetal1", 552.880, 510.300],
  ["TopMetal1", 628.480, 510.300],
  ["TopMetal1", 704.080, 510.300],
  ["TopMetal1", 779.680, 510.300],
  ["TopMetal1", 855.280, 510.300],
  ["TopMetal1", 930.880, 510.300],
  ["TopMetal1", 1006.480, 510.300],
  ["TopMetal1", 1082.080, 510.300],
  ["TopMetal1", 1157.680, 510.300],
  ["TopMetal1", 1233.280, 510.300],
  ["TopMetal1", 1308.880, 510.300],
  ["TopMetal1", 1384.480, 510.300],
  ["TopMetal1", 1460.080, 510.300],
  ["TopMetal1", 1535.680, 510.300],
  ["TopMetal1", 1595.360, 510.300],
  ["TopMetal1", 23.680, 585.900],
  ["TopMetal1", 99.280, 585.900],
  ["TopMetal1", 174.880, 585.900],
  ["TopMetal1", 250.480, 585.900],
  ["TopMetal1", 326.080, 585.900],
  ["TopMetal1", 401.680, 585.900],
  ["TopMetal1", 477.280, 585.900],
  ["TopMetal1", 552.880, 585.900],
  ["TopMetal1", 628.480, 585.900],
  ["TopMetal1", 704.080, 585.900],
  ["TopMetal1", 779.680, 585.900],
  ["TopMetal1", 855.280, 585.900],
  ["TopMetal1", 930.880, 585.900],
  ["TopMetal1", 1006.480, 585.900],
  ["TopMetal1", 1082.080, 585.900],
  ["TopMetal1", 1157.680, 585.900],
  ["TopMetal1", 1233.280, 585.900],
  ["TopMetal1", 1308.880, 585.900],
  ["TopMetal1", 1384.480, 585.900],
  ["TopMetal1", 1460.080, 585.900],
  ["TopMetal1", 1535.680, 585.900],
  ["TopMetal1", 1595.360, 585.900],
  ["TopMetal1", 23.680, 661.500],
  ["TopMetal1", 99.280, 661.500],
  ["TopMetal1", 174.880, 661.500],
  ["TopMetal1", 250.480, 661.500],
  ["TopMetal1", 326.080, 661.500],
  ["TopMetal1", 401.680, 661.500],
  ["TopMetal1", 477.280, 661.500],
  ["TopMetal1", 552.880, 661.500],
  ["TopMetal1", 628.480, 661.500],
  ["TopMetal1", 704.080, 661.500],
  ["TopMetal1", 779.680, 661.500],
  ["TopMetal1", 855.280, 661.500],
  ["TopMetal1", 930.880, 661.500],
  ["TopMetal1", 1006.480, 661.500],
  ["TopMetal1", 1082.080, 661.500],
  ["TopMetal1", 1157.680, 661.500],
  ["TopMetal1", 1233.280, 661.500],
  ["TopMetal1", 1308.880, 661.500],
  ["TopMetal1", 1384.480, 661.500],
  ["TopMetal1", 1460.080, 661.500],
  ["TopMetal1", 1535.680, 661.500],
  ["TopMetal1", 1595.360, 661.500],
  ["TopMetal1", 23.680, 737.100],
  ["TopMetal1", 99.280, 737.100],
  ["TopMetal1", 174.880, 737.100],
  ["TopMetal1", 250.480, 737.100],
  ["TopMetal1", 326.080, 737.100],
  ["TopMetal1", 401.680, 737.100],
  ["TopMetal1", 477.280, 737.100],
  ["TopMetal1", 552.880, 737.100],
  ["TopMetal1", 628.480, 737.100],
  ["TopMetal1", 704.080, 737.100],
  ["TopMetal1", 779.680, 737.100],
  ["TopMetal1", 855.280, 737.100],
  ["TopMetal1", 930.880, 737.100],
  ["TopMetal1", 1006.480, 737.100],
  ["TopMetal1", 1082.080, 737.100],
  ["TopMetal1", 1157.680, 737.100],
  ["TopMetal1", 1233.280, 737.100],
  ["TopMetal1", 1308.880, 737.100],
  ["TopMetal1", 1384.480, 737.100],
  ["TopMetal1", 1460.080, 737.100],
  ["TopMetal1", 1535.680, 737.100],
  ["TopMetal1", 1595.360, 737.100],
  ["TopMetal1", 23.680, 812.700],
  ["TopMetal1", 99.280, 812.700],
  ["TopMetal1", 174.880, 812.700],
  ["TopMetal1", 250.480, 812.700],
  ["TopMetal1", 326.080, 812.700],
  ["TopMetal1", 401.680, 812.700],
  ["TopMetal1", 477.280, 812.700],
  ["TopMetal1", 552.880, 812.700],
  ["TopMetal1", 628.480, 812.700],
  ["TopMetal1", 704.080, 812.700],
  ["TopMetal1", 779.680, 812.700],
  ["TopMetal1", 855.280, 812.700],
  ["TopMetal1", 930.880, 812.700],
  ["TopMetal1", 1006.480, 812.700],
  ["TopMetal1", 1082.080, 812.700],
  ["TopMetal1", 1157.680, 812.700],
  ["TopMetal1", 1233.280, 812.700],
  ["TopMetal1", 1308.880, 812.700],
  ["TopMetal1", 1384.480, 812.700],
  ["TopMetal1", 1460.080, 812.700],
  ["TopMetal1", 1535.680, 812.700],
  ["TopMetal1", 23.680, 888.300],
  ["TopMetal1", 99.280, 888.300],
  ["TopMetal1", 174.880, 888.300],
  ["TopMetal1", 250.480, 888.300],
  ["TopMetal1", 326.080, 888.300],
  ["TopMetal1", 401.680, 888.300],
  ["TopMetal1", 477.280, 888.300],
  ["TopMetal1", 552.880, 888.300],
  ["TopMetal1", 628.480, 888.300],
  ["TopMetal1", 704.080, 888.300],
  ["TopMetal1", 779.680, 888.300],
  ["TopMetal1", 855.280, 888.300],
  ["TopMetal1", 930.880, 888.300],
  ["TopMetal1", 1006.480, 888.300],
  ["TopMetal1", 1082.080, 888.300],
  ["TopMetal1", 1157.680, 888.300],
  ["TopMetal1", 1233.280, 888.300],
  ["TopMetal1", 1308.880, 888.300],
  ["TopMetal1", 1384.480, 888.300],
  ["TopMetal1", 1460.080, 888.300],
  ["TopMetal1", 1535.680, 888.300],
  ["TopMetal1", 23.680, 963.900],
  ["TopMetal1", 99.280, 963.900],
  ["TopMetal1", 174.880, 963.900],
  ["TopMetal1", 250.480, 963.900],
  ["TopMetal1", 326.080, 963.900],
  ["TopMetal1", 401.680, 963.900],
  ["TopMetal1", 477.280, 963.900],
  ["TopMetal1", 552.880, 963.900],
  ["TopMetal1", 628.480, 963.900],
  ["TopMetal1", 704.080, 963.900],
  ["TopMetal1", 779.680, 963.900],
  ["TopMetal1", 855.280, 963.900],
  ["TopMetal1", 930.880, 963.900],
  ["TopMetal1", 1006.480, 963.900],
  ["TopMetal1", 1082.080, 963.900],
  ["TopMetal1", 1157.680, 963.900],
  ["TopMetal1", 1233.280, 963.900],
  ["TopMetal1", 1308.880, 963.900],
  ["TopMetal1", 1384.480, 963.900],
  ["TopMetal1", 1460.080, 963.900],
  ["TopMetal1", 1535.680, 963.900],
  ["TopMetal1", 23.680, 1039.500],
  ["TopMetal1", 99.280, 1039.500],
  ["TopMetal1", 174.880, 1039.500],
  ["TopMetal1", 250.480, 1039.500],
  ["TopMetal1", 326.080, 1039.500],
  ["TopMetal1", 401.680, 1039.500],
  ["TopMetal1", 477.280, 1039.500],
  ["TopMetal1", 552.880, 1039.500],
  ["TopMetal1", 628.480, 1039.500],
  ["TopMetal1", 704.080, 1039.500],
  ["TopMetal1", 779.680, 1039.500],
  ["TopMetal1", 855.280, 1039.500],
  ["TopMetal1", 930.880, 1039.500],
  ["TopMetal1", 1006.480, 1039.500],
  ["TopMetal1", 1082.080, 1039.500],
  ["TopMetal1", 1157.680, 1039.500],
  ["TopMetal1", 1233.280, 1039.500],
  ["TopMetal1", 1308.880, 1039.500],
  ["TopMetal1", 1384.480, 1039.500],
  ["TopMetal1", 1460.080, 1039.500],
  ["TopMetal1", 1535.680, 1039.500],
  ["TopMetal1", 23.680, 1115.100],
  ["TopMetal1", 99.280, 1115.100],
  ["TopMetal1", 174.880, 1115.100],
  ["TopMetal1", 250.480, 1115.100],
  ["TopMetal1", 326.080, 1115.100],
  ["TopMetal1", 401.680, 1115.100],
  ["TopMetal1", 477.280, 1115.100],
  ["TopMetal1", 552.880, 1115.100],
  ["TopMetal1", 628.480, 1115.100],
  ["TopMetal1", 704.080, 1115.100],
  ["TopMetal1", 779.680, 1115.100],
  ["TopMetal1", 855.280, 1115.100],
  ["TopMetal1", 930.880, 1115.100],
  ["TopMetal1", 1006.480, 1115.100],
  ["TopMetal1", 1082.080, 1115.100],
  ["TopMetal1", 1157.680, 1115.100],
  ["TopMetal1", 1233.280, 1115.100],
  ["TopMetal1", 1308.880, 1115.100],
  ["TopMetal1", 1384.480, 1115.100],
  ["TopMetal1", 1460.080, 1115.100],
  ["TopMetal1", 1535.680, 1115.100],
  ["TopMetal1", 23.680, 1190.700],
  ["TopMetal1", 99.280, 1190.700],
  ["TopMetal1", 174.880, 1190.700],
  ["TopMetal1", 250.480, 1190.700],
  ["TopMetal1", 326.080, 1190.700],
  ["TopMetal1", 401.680, 1190.700],
  ["TopMetal1", 477.280, 1190.700],
  ["TopMetal1", 552.880, 1190.700],
  ["TopMetal1", 628.480, 1190.700],
  ["TopMetal1", 704.080, 1190.700],
  ["TopMetal1", 779.680, 1190.700],
  ["TopMetal1", 855.280, 1190.700],
  ["TopMetal1", 930.880, 1190.700],
  ["TopMetal1", 1006.480, 1190.700],
  ["TopMetal1", 1082.080, 1190.700],
  ["TopMetal1", 1157.680, 1190.700],
  ["TopMetal1", 1233.280, 1190.700],
  ["TopMetal1", 1308.880, 1190.700],
  ["TopMetal1", 1384.480, 1190.700],
  ["TopMetal1", 1460.080, 1190.700],
  ["TopMetal1", 1535.680, 1190.700],
]
