fdd1f8d1
03a6fc51
0a1605a9
03ab02a8
fd4b011c
017efbca
01db02c2
005406bb
fe4c08dd
ff54011a
00170064
0362fed5
fcd3fd82
fe92fe51
ffe40e5b
00160962
0147ff1d
011500a0
057afb3e
fd66fb81
f4a8f948
f97ef838
020d00c2
fb650048
f67f0529
01b20486
0177014c
003b00a3
00a60080
ff3bffc9
ffd20075
ffbe0183
