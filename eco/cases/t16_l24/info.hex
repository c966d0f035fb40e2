43
01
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
