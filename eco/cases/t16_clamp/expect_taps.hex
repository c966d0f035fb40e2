0ccd07c2
f7fff468
0d5cec7a
0276ff6e
f8f7072e
000bf7b6
1303f079
03a20500
00ce0d55
f4d00c38
0618004d
0577fc2e
009ffb68
fae5ff7f
fe35ed77
fac7f4de
13dffce5
0002f1be
fe80ff8c
f32706a2
fddf0ecb
fdf0f6bb
efb9fc12
0326fa23
0760f2dc
012af760
03e6ff93
fd6a00fd
facb01d1
fa98fdea
00a6fd75
021f0035
