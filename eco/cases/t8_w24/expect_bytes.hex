9e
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
