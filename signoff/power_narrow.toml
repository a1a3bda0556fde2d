# Power grid feed points of the narrow outline: met5 strap ends on the west and east edges of the ECO's 6_final.def
# Written by scripts/pdn_sources.tcl through make narrow-pdn-sources (eco/eco.mk)
[power]
sources.VDD = [
    ["met5", 0.800, 1289.280],
    ["met5", 3817.260, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 3817.260, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 3817.260, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 3817.260, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 3817.260, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 3817.260, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 3817.260, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 3817.260, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 3817.260, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 3817.260, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 3817.260, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 3817.260, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 3817.260, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 3817.260, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 3817.260, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 3817.260, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 3817.260, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 3817.260, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 3817.260, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 3817.260, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 3817.260, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 3817.260, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 3817.260, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 3817.260, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 3817.260, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 3817.260, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 3817.260, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 3817.260, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 3817.260, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 3817.260, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 3817.260, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 3817.260, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 3817.260, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 3817.260, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 3817.260, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 3817.260, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 3817.260, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 3817.260, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 3817.260, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 3817.260, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 3817.260, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 3817.260, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 3817.260, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 3817.260, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 3817.260, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 3817.260, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 3817.260, 38.080],
]
sources.VSS = [
    ["met5", 0.800, 1302.880],
    ["met5", 3817.260, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 3817.260, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 3817.260, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 3817.260, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 3817.260, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 3817.260, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 3817.260, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 3817.260, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 3817.260, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 3817.260, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 3817.260, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 3817.260, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 3817.260, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 3817.260, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 3817.260, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 3817.260, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 3817.260, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 3817.260, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 3817.260, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 3817.260, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 3817.260, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 3817.260, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 3817.260, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 3817.260, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 3817.260, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 3817.260, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 3817.260, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 3817.260, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 3817.260, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 3817.260, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 3817.260, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 3817.260, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 3817.260, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 3817.260, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 3817.260, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 3817.260, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 3817.260, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 3817.260, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 3817.260, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 3817.260, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 3817.260, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 3817.260, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 3817.260, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 3817.260, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 3817.260, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 3817.260, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 3817.260, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 3817.260, 24.480],
]
