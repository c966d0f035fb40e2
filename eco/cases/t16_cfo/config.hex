0240
0304
0406
0502
0605
0714
0802
0a10
