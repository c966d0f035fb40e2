021c
0302
0404
0504
0608
0710
0802
0a10
