02e5f04b
07ba0e16
f56105e7
05f9004f
fc63085c
0053ff2d
f699fb07
02031277
ffff07b2
fcd407cd
f8ebfe62
fe7cffe8
fcb6f3b7
fcc7ffd3
fd0af846
0349fc9b
03d6fd72
fca7ff97
fb520683
03aaf161
f69cfbd1
fab800b8
faa803cb
01ba0416
fec8ff09
027dfd6f
00cc0091
fdb802ff
ff7a01c4
ff9dfe6c
01affe03
02070024
