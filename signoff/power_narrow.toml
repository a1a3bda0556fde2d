# Power grid feed points of the narrow outline: met5 strap ends on the west and east edges of the ECO's 6_final.def
# Written by scripts/pdn_sources.tcl through make narrow-pdn-sources (eco/eco.mk)
[power]
sources.VDD = [
    ["met5", 0.800, 1316.480],
    ["met5", 3883.080, 1316.480],
    ["met5", 0.800, 1289.280],
    ["met5", 3883.080, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 3883.080, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 3883.080, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 3883.080, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 3883.080, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 3883.080, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 3883.080, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 3883.080, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 3883.080, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 3883.080, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 3883.080, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 3883.080, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 3883.080, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 3883.080, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 3883.080, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 3883.080, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 3883.080, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 3883.080, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 3883.080, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 3883.080, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 3883.080, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 3883.080, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 3883.080, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 3883.080, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 3883.080, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 3883.080, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 3883.080, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 3883.080, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 3883.080, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 3883.080, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 3883.080, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 3883.080, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 3883.080, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 3883.080, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 3883.080, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 3883.080, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 3883.080, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 3883.080, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 3883.080, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 3883.080, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 3883.080, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 3883.080, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 3883.080, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 3883.080, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 3883.080, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 3883.080, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 3883.080, 38.080],
]
sources.VSS = [
    ["met5", 0.800, 1302.880],
    ["met5", 3883.080, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 3883.080, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 3883.080, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 3883.080, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 3883.080, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 3883.080, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 3883.080, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 3883.080, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 3883.080, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 3883.080, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 3883.080, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 3883.080, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 3883.080, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 3883.080, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 3883.080, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 3883.080, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 3883.080, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 3883.080, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 3883.080, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 3883.080, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 3883.080, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 3883.080, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 3883.080, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 3883.080, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 3883.080, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 3883.080, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 3883.080, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 3883.080, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 3883.080, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 3883.080, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 3883.080, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 3883.080, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 3883.080, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 3883.080, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 3883.080, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 3883.080, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 3883.080, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 3883.080, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 3883.080, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 3883.080, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 3883.080, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 3883.080, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 3883.080, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 3883.080, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 3883.080, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 3883.080, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 3883.080, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 3883.080, 24.480],
]
