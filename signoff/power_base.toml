# Power grid feed points of the base outline: met5 strap ends on the west and east edges of 3_place.def
# Written by scripts/pdn_sources.tcl (make pdn-sources)
[power]
sources.VDD = [
    ["met5", 0.800, 1289.280],
    ["met5", 4044.500, 1289.280],
    ["met5", 0.800, 1262.080],
    ["met5", 4044.500, 1262.080],
    ["met5", 0.800, 1234.880],
    ["met5", 4044.500, 1234.880],
    ["met5", 0.800, 1207.680],
    ["met5", 4044.500, 1207.680],
    ["met5", 0.800, 1180.480],
    ["met5", 4044.500, 1180.480],
    ["met5", 0.800, 1153.280],
    ["met5", 4044.500, 1153.280],
    ["met5", 0.800, 1126.080],
    ["met5", 4044.500, 1126.080],
    ["met5", 0.800, 1098.880],
    ["met5", 4044.500, 1098.880],
    ["met5", 0.800, 1071.680],
    ["met5", 4044.500, 1071.680],
    ["met5", 0.800, 1044.480],
    ["met5", 4044.500, 1044.480],
    ["met5", 0.800, 1017.280],
    ["met5", 4044.500, 1017.280],
    ["met5", 0.800, 990.080],
    ["met5", 4044.500, 990.080],
    ["met5", 0.800, 962.880],
    ["met5", 4044.500, 962.880],
    ["met5", 0.800, 935.680],
    ["met5", 4044.500, 935.680],
    ["met5", 0.800, 908.480],
    ["met5", 4044.500, 908.480],
    ["met5", 0.800, 881.280],
    ["met5", 4044.500, 881.280],
    ["met5", 0.800, 854.080],
    ["met5", 4044.500, 854.080],
    ["met5", 0.800, 826.880],
    ["met5", 4044.500, 826.880],
    ["met5", 0.800, 799.680],
    ["met5", 4044.500, 799.680],
    ["met5", 0.800, 772.480],
    ["met5", 4044.500, 772.480],
    ["met5", 0.800, 745.280],
    ["met5", 4044.500, 745.280],
    ["met5", 0.800, 718.080],
    ["met5", 4044.500, 718.080],
    ["met5", 0.800, 690.880],
    ["met5", 4044.500, 690.880],
    ["met5", 0.800, 663.680],
    ["met5", 4044.500, 663.680],
    ["met5", 0.800, 636.480],
    ["met5", 4044.500, 636.480],
    ["met5", 0.800, 609.280],
    ["met5", 4044.500, 609.280],
    ["met5", 0.800, 582.080],
    ["met5", 4044.500, 582.080],
    ["met5", 0.800, 554.880],
    ["met5", 4044.500, 554.880],
    ["met5", 0.800, 527.680],
    ["met5", 4044.500, 527.680],
    ["met5", 0.800, 500.480],
    ["met5", 4044.500, 500.480],
    ["met5", 0.800, 473.280],
    ["met5", 4044.500, 473.280],
    ["met5", 0.800, 446.080],
    ["met5", 4044.500, 446.080],
    ["met5", 0.800, 418.880],
    ["met5", 4044.500, 418.880],
    ["met5", 0.800, 391.680],
    ["met5", 4044.500, 391.680],
    ["met5", 0.800, 364.480],
    ["met5", 4044.500, 364.480],
    ["met5", 0.800, 337.280],
    ["met5", 4044.500, 337.280],
    ["met5", 0.800, 310.080],
    ["met5", 4044.500, 310.080],
    ["met5", 0.800, 282.880],
    ["met5", 4044.500, 282.880],
    ["met5", 0.800, 255.680],
    ["met5", 4044.500, 255.680],
    ["met5", 0.800, 228.480],
    ["met5", 4044.500, 228.480],
    ["met5", 0.800, 201.280],
    ["met5", 4044.500, 201.280],
    ["met5", 0.800, 174.080],
    ["met5", 4044.500, 174.080],
    ["met5", 0.800, 146.880],
    ["met5", 4044.500, 146.880],
    ["met5", 0.800, 119.680],
    ["met5", 4044.500, 119.680],
    ["met5", 0.800, 92.480],
    ["met5", 4044.500, 92.480],
    ["met5", 0.800, 65.280],
    ["met5", 4044.500, 65.280],
    ["met5", 0.800, 38.080],
    ["met5", 4044.500, 38.080],
]
sources.VSS = [
    ["met5", 0.800, 1302.880],
    ["met5", 4044.500, 1302.880],
    ["met5", 0.800, 1275.680],
    ["met5", 4044.500, 1275.680],
    ["met5", 0.800, 1248.480],
    ["met5", 4044.500, 1248.480],
    ["met5", 0.800, 1221.280],
    ["met5", 4044.500, 1221.280],
    ["met5", 0.800, 1194.080],
    ["met5", 4044.500, 1194.080],
    ["met5", 0.800, 1166.880],
    ["met5", 4044.500, 1166.880],
    ["met5", 0.800, 1139.680],
    ["met5", 4044.500, 1139.680],
    ["met5", 0.800, 1112.480],
    ["met5", 4044.500, 1112.480],
    ["met5", 0.800, 1085.280],
    ["met5", 4044.500, 1085.280],
    ["met5", 0.800, 1058.080],
    ["met5", 4044.500, 1058.080],
    ["met5", 0.800, 1030.880],
    ["met5", 4044.500, 1030.880],
    ["met5", 0.800, 1003.680],
    ["met5", 4044.500, 1003.680],
    ["met5", 0.800, 976.480],
    ["met5", 4044.500, 976.480],
    ["met5", 0.800, 949.280],
    ["met5", 4044.500, 949.280],
    ["met5", 0.800, 922.080],
    ["met5", 4044.500, 922.080],
    ["met5", 0.800, 894.880],
    ["met5", 4044.500, 894.880],
    ["met5", 0.800, 867.680],
    ["met5", 4044.500, 867.680],
    ["met5", 0.800, 840.480],
    ["met5", 4044.500, 840.480],
    ["met5", 0.800, 813.280],
    ["met5", 4044.500, 813.280],
    ["met5", 0.800, 786.080],
    ["met5", 4044.500, 786.080],
    ["met5", 0.800, 758.880],
    ["met5", 4044.500, 758.880],
    ["met5", 0.800, 731.680],
    ["met5", 4044.500, 731.680],
    ["met5", 0.800, 704.480],
    ["met5", 4044.500, 704.480],
    ["met5", 0.800, 677.280],
    ["met5", 4044.500, 677.280],
    ["met5", 0.800, 650.080],
    ["met5", 4044.500, 650.080],
    ["met5", 0.800, 622.880],
    ["met5", 4044.500, 622.880],
    ["met5", 0.800, 595.680],
    ["met5", 4044.500, 595.680],
    ["met5", 0.800, 568.480],
    ["met5", 4044.500, 568.480],
    ["met5", 0.800, 541.280],
    ["met5", 4044.500, 541.280],
    ["met5", 0.800, 514.080],
    ["met5", 4044.500, 514.080],
    ["met5", 0.800, 486.880],
    ["met5", 4044.500, 486.880],
    ["met5", 0.800, 459.680],
    ["met5", 4044.500, 459.680],
    ["met5", 0.800, 432.480],
    ["met5", 4044.500, 432.480],
    ["met5", 0.800, 405.280],
    ["met5", 4044.500, 405.280],
    ["met5", 0.800, 378.080],
    ["met5", 4044.500, 378.080],
    ["met5", 0.800, 350.880],
    ["met5", 4044.500, 350.880],
    ["met5", 0.800, 323.680],
    ["met5", 4044.500, 323.680],
    ["met5", 0.800, 296.480],
    ["met5", 4044.500, 296.480],
    ["met5", 0.800, 269.280],
    ["met5", 4044.500, 269.280],
    ["met5", 0.800, 242.080],
    ["met5", 4044.500, 242.080],
    ["met5", 0.800, 214.880],
    ["met5", 4044.500, 214.880],
    ["met5", 0.800, 187.680],
    ["met5", 4044.500, 187.680],
    ["met5", 0.800, 160.480],
    ["met5", 4044.500, 160.480],
    ["met5", 0.800, 133.280],
    ["met5", 4044.500, 133.280],
    ["met5", 0.800, 106.080],
    ["met5", 4044.500, 106.080],
    ["met5", 0.800, 78.880],
    ["met5", 4044.500, 78.880],
    ["met5", 0.800, 51.680],
    ["met5", 4044.500, 51.680],
    ["met5", 0.800, 24.480],
    ["met5", 4044.500, 24.480],
]
