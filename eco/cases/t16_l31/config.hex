021f
0302
0408
0504
0608
0710
0801
0a10
