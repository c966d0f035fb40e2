0220
0304
0404
0504
0608
0710
0802
0a10
