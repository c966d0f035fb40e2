0280fe08
ff0b01b4
f4fd03ac
0019fd5c
ffe3fda7
fdaffa4b
086efbf3
fa6707b3
f6180e22
f5c603e5
fa0afd80
ff11ff23
01b30207
07bafe95
0781f206
f9a4ffe2
fcaffb00
fec1033f
0422ff96
fb5c021c
f434f141
00c50739
fa540994
fbab01aa
fc900874
005b0610
feff01e2
fdfb0057
fef10242
fde9017f
01e500d2
009502f1
