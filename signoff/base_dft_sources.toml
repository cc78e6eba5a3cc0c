# Supply sources of base_dft: points on the M9 straps under each bump pad, x and y in um
[power]
sources.VDD = [
    ["M9", 22.602, 33.420],
    ["M9", 22.602, 27.420],
    ["M9", 22.602, 21.420],
    ["M9", 16.602, 33.420],
    ["M9", 16.602, 27.420],
    ["M9", 16.602, 21.420],
    ["M9", 10.602, 33.420],
    ["M9", 10.602, 27.420],
    ["M9", 10.602, 21.420],
    ["M9", 118.602, 33.420],
    ["M9", 118.602, 27.420],
    ["M9", 118.602, 21.420],
    ["M9", 112.602, 33.420],
    ["M9", 112.602, 27.420],
    ["M9", 112.602, 21.420],
    ["M9", 106.602, 33.420],
    ["M9", 106.602, 27.420],
    ["M9", 106.602, 21.420],
    ["M9", 214.602, 33.420],
    ["M9", 214.602, 27.420],
    ["M9", 214.602, 21.420],
    ["M9", 208.602, 33.420],
    ["M9", 208.602, 27.420],
    ["M9", 208.602, 21.420],
    ["M9", 202.602, 33.420],
    ["M9", 202.602, 27.420],
    ["M9", 202.602, 21.420],
    ["M9", 310.602, 33.420],
    ["M9", 310.602, 27.420],
    ["M9", 310.602, 21.420],
    ["M9", 304.602, 33.420],
    ["M9", 304.602, 27.420],
    ["M9", 304.602, 21.420],
    ["M9", 298.602, 33.420],
    ["M9", 298.602, 27.420],
    ["M9", 298.602, 21.420],
    ["M9", 406.602, 33.420],
    ["M9", 406.602, 27.420],
    ["M9", 406.602, 21.420],
    ["M9", 400.602, 33.420],
    ["M9", 400.602, 27.420],
    ["M9", 400.602, 21.420],
    ["M9", 394.602, 33.420],
    ["M9", 394.602, 27.420],
    ["M9", 394.602, 21.420],
    ["M9", 502.602, 33.420],
    ["M9", 502.602, 27.420],
    ["M9", 502.602, 21.420],
    ["M9", 496.602, 33.420],
    ["M9", 496.602, 27.420],
    ["M9", 496.602, 21.420],
    ["M9", 490.602, 33.420],
    ["M9", 490.602, 27.420],
    ["M9", 490.602, 21.420],
    ["M9", 598.602, 33.420],
    ["M9", 598.602, 27.420],
    ["M9", 598.602, 21.420],
    ["M9", 592.602, 33.420],
    ["M9", 592.602, 27.420],
    ["M9", 592.602, 21.420],
    ["M9", 586.602, 33.420],
    ["M9", 586.602, 27.420],
    ["M9", 586.602, 21.420],
    ["M9", 694.602, 33.420],
    ["M9", 694.602, 27.420],
    ["M9", 694.602, 21.420],
    ["M9", 688.602, 33.420],
    ["M9", 688.602, 27.420],
    ["M9", 688.602, 21.420],
    ["M9", 682.602, 33.420],
    ["M9", 682.602, 27.420],
    ["M9", 682.602, 21.420],
    ["M9", 790.602, 33.420],
    ["M9", 790.602, 27.420],
    ["M9", 790.602, 21.420],
    ["M9", 784.602, 33.420],
    ["M9", 784.602, 27.420],
    ["M9", 784.602, 21.420],
    ["M9", 778.602, 33.420],
    ["M9", 778.602, 27.420],
    ["M9", 778.602, 21.420],
    ["M9", 886.602, 33.420],
    ["M9", 886.602, 27.420],
    ["M9", 886.602, 21.420],
    ["M9", 880.602, 33.420],
    ["M9", 880.602, 27.420],
    ["M9", 880.602, 21.420],
    ["M9", 874.602, 33.420],
    ["M9", 874.602, 27.420],
    ["M9", 874.602, 21.420],
    ["M9", 982.602, 33.420],
    ["M9", 982.602, 27.420],
    ["M9", 982.602, 21.420],
    ["M9", 976.602, 33.420],
    ["M9", 976.602, 27.420],
    ["M9", 976.602, 21.420],
    ["M9", 970.602, 33.420],
    ["M9", 970.602, 27.420],
    ["M9", 970.602, 21.420],
    ["M9", 1078.602, 33.420],
    ["M9", 1078.602, 27.420],
    ["M9", 1078.602, 21.420],
    ["M9", 1072.602, 33.420],
    ["M9", 1072.602, 27.420],
    ["M9", 1072.602, 21.420],
    ["M9", 1066.602, 33.420],
    ["M9", 1066.602, 27.420],
    ["M9", 1066.602, 21.420],
    ["M9", 70.602, 81.420],
    ["M9", 70.602, 75.420],
    ["M9", 70.602, 69.420],
    ["M9", 64.602, 81.420],
    ["M9", 64.602, 75.420],
    ["M9", 64.602, 69.420],
    ["M9", 58.602, 81.420],
    ["M9", 58.602, 75.420],
    ["M9", 58.602, 69.420],
    ["M9", 166.602, 81.420],
    ["M9", 166.602, 75.420],
    ["M9", 166.602, 69.420],
    ["M9", 160.602, 81.420],
    ["M9", 160.602, 75.420],
    ["M9", 160.602, 69.420],
    ["M9", 154.602, 81.420],
    ["M9", 154.602, 75.420],
    ["M9", 154.602, 69.420],
    ["M9", 262.602, 81.420],
    ["M9", 262.602, 75.420],
    ["M9", 262.602, 69.420],
    ["M9", 256.602, 81.420],
    ["M9", 256.602, 75.420],
    ["M9", 256.602, 69.420],
    ["M9", 250.602, 81.420],
    ["M9", 250.602, 75.420],
    ["M9", 250.602, 69.420],
    ["M9", 358.602, 81.420],
    ["M9", 358.602, 75.420],
    ["M9", 358.602, 69.420],
    ["M9", 352.602, 81.420],
    ["M9", 352.602, 75.420],
    ["M9", 352.602, 69.420],
    ["M9", 346.602, 81.420],
    ["M9", 346.602, 75.420],
    ["M9", 346.602, 69.420],
    ["M9", 454.602, 81.420],
    ["M9", 454.602, 75.420],
    ["M9", 454.602, 69.420],
    ["M9", 448.602, 81.420],
    ["M9", 448.602, 75.420],
    ["M9", 448.602, 69.420],
    ["M9", 442.602, 81.420],
    ["M9", 442.602, 75.420],
    ["M9", 442.602, 69.420],
    ["M9", 550.602, 81.420],
    ["M9", 550.602, 75.420],
    ["M9", 550.602, 69.420],
    ["M9", 544.602, 81.420],
    ["M9", 544.602, 75.420],
    ["M9", 544.602, 69.420],
    ["M9", 538.602, 81.420],
    ["M9", 538.602, 75.420],
    ["M9", 538.602, 69.420],
    ["M9", 646.602, 81.420],
    ["M9", 646.602, 75.420],
    ["M9", 646.602, 69.420],
    ["M9", 640.602, 81.420],
    ["M9", 640.602, 75.420],
    ["M9", 640.602, 69.420],
    ["M9", 634.602, 81.420],
    ["M9", 634.602, 75.420],
    ["M9", 634.602, 69.420],
    ["M9", 742.602, 81.420],
    ["M9", 742.602, 75.420],
    ["M9", 742.602, 69.420],
    ["M9", 736.602, 81.420],
    ["M9", 736.602, 75.420],
    ["M9", 736.602, 69.420],
    ["M9", 730.602, 81.420],
    ["M9", 730.602, 75.420],
    ["M9", 730.602, 69.420],
    ["M9", 838.602, 81.420],
    ["M9", 838.602, 75.420],
    ["M9", 838.602, 69.420],
    ["M9", 832.602, 81.420],
    ["M9", 832.602, 75.420],
    ["M9", 832.602, 69.420],
    ["M9", 826.602, 81.420],
    ["M9", 826.602, 75.420],
    ["M9", 826.602, 69.420],
    ["M9", 934.602, 81.420],
    ["M9", 934.602, 75.420],
    ["M9", 934.602, 69.420],
    ["M9", 928.602, 81.420],
    ["M9", 928.602, 75.420],
    ["M9", 928.602, 69.420],
    ["M9", 922.602, 81.420],
    ["M9", 922.602, 75.420],
    ["M9", 922.602, 69.420],
    ["M9", 1030.602, 81.420],
    ["M9", 1030.602, 75.420],
    ["M9", 1030.602, 69.420],
    ["M9", 1024.602, 81.420],
    ["M9", 1024.602, 75.420],
    ["M9", 1024.602, 69.420],
    ["M9", 1018.602, 81.420],
    ["M9", 1018.602, 75.420],
    ["M9", 1018.602, 69.420],
]
sources.VSS = [
    ["M9", 73.602, 36.420],
    ["M9", 73.602, 30.420],
    ["M9", 73.602, 24.420],
    ["M9", 67.602, 36.420],
    ["M9", 67.602, 30.420],
    ["M9", 67.602, 24.420],
    ["M9", 61.602, 36.420],
    ["M9", 61.602, 30.420],
    ["M9", 61.602, 24.420],
    ["M9", 169.602, 36.420],
    ["M9", 169.602, 30.420],
    ["M9", 169.602, 24.420],
    ["M9", 163.602, 36.420],
    ["M9", 163.602, 30.420],
    ["M9", 163.602, 24.420],
    ["M9", 157.602, 36.420],
    ["M9", 157.602, 30.420],
    ["M9", 157.602, 24.420],
    ["M9", 265.602, 36.420],
    ["M9", 265.602, 30.420],
    ["M9", 265.602, 24.420],
    ["M9", 259.602, 36.420],
    ["M9", 259.602, 30.420],
    ["M9", 259.602, 24.420],
    ["M9", 253.602, 36.420],
    ["M9", 253.602, 30.420],
    ["M9", 253.602, 24.420],
    ["M9", 361.602, 36.420],
    ["M9", 361.602, 30.420],
    ["M9", 361.602, 24.420],
    ["M9", 355.602, 36.420],
    ["M9", 355.602, 30.420],
    ["M9", 355.602, 24.420],
    ["M9", 349.602, 36.420],
    ["M9", 349.602, 30.420],
    ["M9", 349.602, 24.420],
    ["M9", 457.602, 36.420],
    ["M9", 457.602, 30.420],
    ["M9", 457.602, 24.420],
    ["M9", 451.602, 36.420],
    ["M9", 451.602, 30.420],
    ["M9", 451.602, 24.420],
    ["M9", 445.602, 36.420],
    ["M9", 445.602, 30.420],
    ["M9", 445.602, 24.420],
    ["M9", 553.602, 36.420],
    ["M9", 553.602, 30.420],
    ["M9", 553.602, 24.420],
    ["M9", 547.602, 36.420],
    ["M9", 547.602, 30.420],
    ["M9", 547.602, 24.420],
    ["M9", 541.602, 36.420],
    ["M9", 541.602, 30.420],
    ["M9", 541.602, 24.420],
    ["M9", 649.602, 36.420],
    ["M9", 649.602, 30.420],
    ["M9", 649.602, 24.420],
    ["M9", 643.602, 36.420],
    ["M9", 643.602, 30.420],
    ["M9", 643.602, 24.420],
    ["M9", 637.602, 36.420],
    ["M9", 637.602, 30.420],
    ["M9", 637.602, 24.420],
    ["M9", 745.602, 36.420],
    ["M9", 745.602, 30.420],
    ["M9", 745.602, 24.420],
    ["M9", 739.602, 36.420],
    ["M9", 739.602, 30.420],
    ["M9", 739.602, 24.420],
    ["M9", 733.602, 36.420],
    ["M9", 733.602, 30.420],
    ["M9", 733.602, 24.420],
    ["M9", 841.602, 36.420],
    ["M9", 841.602, 30.420],
    ["M9", 841.602, 24.420],
    ["M9", 835.602, 36.420],
    ["M9", 835.602, 30.420],
    ["M9", 835.602, 24.420],
    ["M9", 829.602, 36.420],
    ["M9", 829.602, 30.420],
    ["M9", 829.602, 24.420],
    ["M9", 937.602, 36.420],
    ["M9", 937.602, 30.420],
    ["M9", 937.602, 24.420],
    ["M9", 931.602, 36.420],
    ["M9", 931.602, 30.420],
    ["M9", 931.602, 24.420],
    ["M9", 925.602, 36.420],
    ["M9", 925.602, 30.420],
    ["M9", 925.602, 24.420],
    ["M9", 1033.602, 36.420],
    ["M9", 1033.602, 30.420],
    ["M9", 1033.602, 24.420],
    ["M9", 1027.602, 36.420],
    ["M9", 1027.602, 30.420],
    ["M9", 1027.602, 24.420],
    ["M9", 1021.602, 36.420],
    ["M9", 1021.602, 30.420],
    ["M9", 1021.602, 24.420],
    ["M9", 25.602, 84.420],
    ["M9", 25.602, 78.420],
    ["M9", 25.602, 72.420],
    ["M9", 19.602, 84.420],
    ["M9", 19.602, 78.420],
    ["M9", 19.602, 72.420],
    ["M9", 13.602, 84.420],
    ["M9", 13.602, 78.420],
    ["M9", 13.602, 72.420],
    ["M9", 121.602, 84.420],
    ["M9", 121.602, 78.420],
    ["M9", 121.602, 72.420],
    ["M9", 115.602, 84.420],
    ["M9", 115.602, 78.420],
    ["M9", 115.602, 72.420],
    ["M9", 109.602, 84.420],
    ["M9", 109.602, 78.420],
    ["M9", 109.602, 72.420],
    ["M9", 217.602, 84.420],
    ["M9", 217.602, 78.420],
    ["M9", 217.602, 72.420],
    ["M9", 211.602, 84.420],
    ["M9", 211.602, 78.420],
    ["M9", 211.602, 72.420],
    ["M9", 205.602, 84.420],
    ["M9", 205.602, 78.420],
    ["M9", 205.602, 72.420],
    ["M9", 313.602, 84.420],
    ["M9", 313.602, 78.420],
    ["M9", 313.602, 72.420],
    ["M9", 307.602, 84.420],
    ["M9", 307.602, 78.420],
    ["M9", 307.602, 72.420],
    ["M9", 301.602, 84.420],
    ["M9", 301.602, 78.420],
    ["M9", 301.602, 72.420],
    ["M9", 409.602, 84.420],
    ["M9", 409.602, 78.420],
    ["M9", 409.602, 72.420],
    ["M9", 403.602, 84.420],
    ["M9", 403.602, 78.420],
    ["M9", 403.602, 72.420],
    ["M9", 397.602, 84.420],
    ["M9", 397.602, 78.420],
    ["M9", 397.602, 72.420],
    ["M9", 505.602, 84.420],
    ["M9", 505.602, 78.420],
    ["M9", 505.602, 72.420],
    ["M9", 499.602, 84.420],
    ["M9", 499.602, 78.420],
    ["M9", 499.602, 72.420],
    ["M9", 493.602, 84.420],
    ["M9", 493.602, 78.420],
    ["M9", 493.602, 72.420],
    ["M9", 601.602, 84.420],
    ["M9", 601.602, 78.420],
    ["M9", 601.602, 72.420],
    ["M9", 595.602, 84.420],
    ["M9", 595.602, 78.420],
    ["M9", 595.602, 72.420],
    ["M9", 589.602, 84.420],
    ["M9", 589.602, 78.420],
    ["M9", 589.602, 72.420],
    ["M9", 697.602, 84.420],
    ["M9", 697.602, 78.420],
    ["M9", 697.602, 72.420],
    ["M9", 691.602, 84.420],
    ["M9", 691.602, 78.420],
    ["M9", 691.602, 72.420],
    ["M9", 685.602, 84.420],
    ["M9", 685.602, 78.420],
    ["M9", 685.602, 72.420],
    ["M9", 793.602, 84.420],
    ["M9", 793.602, 78.420],
    ["M9", 793.602, 72.420],
    ["M9", 787.602, 84.420],
    ["M9", 787.602, 78.420],
    ["M9", 787.602, 72.420],
    ["M9", 781.602, 84.420],
    ["M9", 781.602, 78.420],
    ["M9", 781.602, 72.420],
    ["M9", 889.602, 84.420],
    ["M9", 889.602, 78.420],
    ["M9", 889.602, 72.420],
    ["M9", 883.602, 84.420],
    ["M9", 883.602, 78.420],
    ["M9", 883.602, 72.420],
    ["M9", 877.602, 84.420],
    ["M9", 877.602, 78.420],
    ["M9", 877.602, 72.420],
    ["M9", 985.602, 84.420],
    ["M9", 985.602, 78.420],
    ["M9", 985.602, 72.420],
    ["M9", 979.602, 84.420],
    ["M9", 979.602, 78.420],
    ["M9", 979.602, 72.420],
    ["M9", 973.602, 84.420],
    ["M9", 973.602, 78.420],
    ["M9", 973.602, 72.420],
    ["M9", 1081.602, 84.420],
    ["M9", 1081.602, 78.420],
    ["M9", 1081.602, 72.420],
    ["M9", 1075.602, 84.420],
    ["M9", 1075.602, 78.420],
    ["M9", 1075.602, 72.420],
    ["M9", 1069.602, 84.420],
    ["M9", 1069.602, 78.420],
    ["M9", 1069.602, 72.420],
]
