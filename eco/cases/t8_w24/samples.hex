0fe2
1fa2
2df4
31b5
401c
50f6
6091
7fae
034e
10c8
2dd9
323a
4ec3
52b4
64e9
7eaa
00de
1ec3
21c7
3fc1
4046
500c
6ec6
7f40
0d03
1e00
2318
3e17
4f3e
5bb6
6ba4
7254
0d65
1d19
23d4
3ef4
401a
5de9
6d83
708c
010f
1cd4
222e
320b
4144
50bc
6d4c
7d1b
0271
10e1
2ef6
3d8a
4341
5154
608b
7e44
0ef4
140a
2d9e
3c5f
4d02
510e
6181
7277
0c6c
1364
2fb3
3c1e
4e11
5fa5
6fe7
72d6
0b2f
1f02
2457
3f2d
40b1
5c45
6d8e
7235
009b
1e18
20f1
32b4
402e
5e44
6e66
7f5f
0325
122d
2e35
33bd
40a5
5334
6345
7d40
00b0
1323
2bf3
3090
4f53
5264
63b2
7fa6
0eeb
14d6
2f37
3d17
4d32
5fd9
6170
7417
0f03
1f57
20ea
3ef8
4fdd
5f94
6f9c
70c3
0345
1c90
2239
33be
4260
5f4d
6e17
7c35
01f4
19ef
20e3
3538
4442
5f6e
6d82
7ca3
0ff2
1cd2
214f
32b7
4502
503b
6d8c
7ca9
0d29
1dd0
2052
3f1f
4231
5ea6
6e89
702a
0b8e
1f6a
22eb
3cd8
40cc
5e37
6d61
70f4
0fb3
1181
21c8
3ed7
4efb
533d
6153
70f4
048c
1224
2d36
3212
4069
5527
626e
7da9
0363
1280
2c5f
3230
40dd
5444
64dd
7d67
0338
1198
2c49
3113
4f61
550d
62bf
7f1d
0e80
1226
2ec9
3e9c
4cbf
5074
6ff8
7286
0c9d
1128
2ecb
3e11
4a8b
5070
6f6f
729d
010e
137d
2f2c
31ce
4c03
5112
6198
71f8
042f
1163
2d74
31d0
4086
52c1
626b
7efd
0353
10f0
2db3
336c
4082
50f5
6184
7e55
03d3
1055
2d84
32bb
4ea9
536e
63f8
7ddc
0f8d
11d7
2eb4
300f
4c54
511f
6140
71dd
0bfa
12e0
2fc5
3cac
48e1
5f14
6127
7389
0e14
11d9
2fec
3db7
4961
5ee5
6fa7
7484
0fd1
11e7
2ed2
3d1a
4cae
5df5
6fc5
73ad
0eac
13b9
2ec0
3e57
4bfe
5f11
60bb
7220
0e59
133d
2e5e
3eca
4df8
5d75
60f6
7339
01b9
1f11
2171
3079
4f0f
5f14
6dfe
7f0a
02bf
1a6f
2099
3605
4390
5ed4
6c7b
7ba7
0378
1a5c
2242
356b
4408
5ef8
6e88
7cdd
0398
1e64
22ef
3228
45ac
5020
6f0f
7cf1
0074
1cc5
20f8
3224
43c9
522a
6e89
7d5f
004e
1ef1
23b2
314b
43b2
530e
6efa
7d9d
0e42
11d3
2fc8
3e38
4ec2
513a
6164
7189
0d1c
146b
2dda
3bdc
4c6d
5131
6141
7552
0bd4
1214
2f71
3c8d
4dd2
5ef8
60ec
738e
0bf0
1f25
220e
3f18
4f51
5c58
6cab
7291
0d3f
103b
2109
3ed5
4007
5c34
6ee8
724c
0ecf
1390
2cd6
3d2f
4da5
5f2b
6090
7143
