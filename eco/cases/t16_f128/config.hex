0280
0304
0403
0503
0607
070c
0802
0a10
