70
03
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
