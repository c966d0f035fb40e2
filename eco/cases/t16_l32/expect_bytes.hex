7f
05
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
