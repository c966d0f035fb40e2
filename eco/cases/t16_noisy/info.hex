b3
0e
00
00
00
00
00
00
00
00
00
00
00
00
00
