0471fb82
fae6005a
f0eb033e
f7d9ff7a
04eafda4
fb3f027f
0101f9e4
06be063c
f797f77f
f359002a
fd9dff5a
0406063a
017efc0a
0659fbd9
06730f3c
ff2503d6
0027fc84
fdedfdad
06900081
fcb8fddb
0faefa23
086d0187
ff7afdd7
05170582
f9550312
f8c400ff
0090febe
0028fee7
0143ff55
00b800dc
ff92fe3c
00f0fe5d
