0220
0302
0404
0504
0608
0720
0802
0a10
