fdfefdcf
0baa009c
09d4fb6d
0382fc33
00dc0416
004304a3
ffa1f882
0632fcae
fbdd085f
03740937
08eeff7f
fec20172
fedefb8c
01790a2d
0fd70ac3
040807b8
fb920af4
fd53f7ee
0338022a
f9dafbd8
02cdf75c
0513ffc8
f9a4f9a9
f99efc89
fbbf042b
05bd02fb
ff33fd01
018afdc4
ff2d02ab
0066fecb
023e000c
ff6e00d9
