07d60036
fb4afc17
fb2df4f7
017cfd93
fc5700d5
fe7d0060
fe4f0042
f643fde6
f3b20477
fd32038e
0032fd73
fc2801db
075108d8
037cf864
f365f55d
fa2bfca7
fd08fe6b
02240430
f84e03cf
ff6d01f6
f9d2f574
fbf4faeb
05f60182
0229fea3
0043f82a
01c6faa5
0196fe82
fff4fea3
0110fed5
00d700cd
ffbb0161
0060ff7f
