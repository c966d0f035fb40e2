de
5e
8d
dd
4a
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
