0d26
1ef2
2eb5
3faa
418f
5f96
61c9
7cee
0c75
1deb
2d00
3291
4310
50ba
6db3
7d7e
00eb
1110
2fd5
3ee8
4eba
5fe1
601f
7066
039d
1207
243c
3dc0
4bd9
5f39
62b2
73f3
0028
10fd
2286
3fe7
41a9
5e4b
6e7b
7178
0d83
1283
2096
33cb
42f1
5c11
6ca5
7159
00d0
128a
20ec
309b
4ef6
5d55
6ffc
719b
0321
1e58
2da9
3c21
4ebe
51cd
627d
7f03
01ed
1f14
20f9
3e9b
402c
5271
6119
70b2
00f0
11a0
230c
3e5e
4cea
506c
60e6
728a
0138
104e
220d
3215
4e57
50c5
6113
716a
0d79
1c59
2c3a
30b5
41ea
50fe
6f65
7e71
0fdf
1ee1
2d1c
30b5
415c
505d
602d
7e94
0203
1ba5
2e67
3e37
4fed
5387
62fb
7ff8
015e
1e4f
20de
3dd6
4063
5216
6140
7fa2
0e24
10d7
231c
336f
40c4
5da9
6e56
7161
038f
11e5
2305
31b8
4cc1
5e43
6ecb
71c3
027c
12c0
2362
3df8
4b13
5ed0
6053
74ad
0f3c
1241
201f
3161
419a
5cc5
6daf
71ec
0c10
12ac
207e
33e9
4098
5cc2
6b7c
7304
0dae
1199
2dd4
3481
4005
5d32
6c8c
7057
0d16
1d62
2b8e
3152
4505
5fa8
6e8c
7d28
0f33
1d8c
2bcd
3ebf
4385
52f6
6e83
7ca0
01cf
1d02
2d9a
3ba0
4f18
5314
62d5
7d77
0e79
1d39
2de3
3d8a
416e
537f
6291
7c9b
0d32
1dd8
2ded
30e3
4477
52ce
6f8d
7d0e
0017
1ea3
20e9
32f3
412e
5f08
604c
7f6d
0db2
10ea
21be
34f2
41d9
5da1
6d98
7f50
0035
1ed7
22ad
3eab
4edc
5079
6058
7f0c
0231
1d26
2e66
3c12
411c
51b8
6336
7df3
0161
1ffc
207b
3c81
4db4
5033
6143
7223
034e
12bf
2392
3dc0
4bea
5ec9
60f0
70a4
0147
1105
2152
3ef0
4c71
5f54
6fb1
7014
0f3a
1dd1
2de6
3399
439b
5fac
6ed5
7d14
0c39
1f08
2c6e
31a8
4338
504d
6f34
7edf
0d2a
1c92
2ce5
3f94
4371
5ffa
6f1d
7d39
0bfe
1dae
2f28
3098
431c
504e
6d11
7e5b
0cf0
10ad
21fa
30ce
403d
5e81
6e3c
7f8e
01c0
1101
2217
3088
4e84
5fcf
6f22
7019
01e0
1264
253c
3cb3
4ddc
5e94
610a
7382
0030
1176
21b9
3157
401e
5dc6
6df3
721b
0ada
13ff
2006
3329
40fb
5ba4
6c16
7343
0ebb
1442
21c3
3028
4e14
5a09
6ebd
7349
01a2
13bd
243b
3f79
4c42
5d00
6f32
73c8
00dc
132b
219b
3e99
4d60
5090
6dee
720e
0259
12dd
221f
3fb4
4cfb
5d1f
6fba
7440
029e
137a
23ac
31f5
4a32
5deb
6f80
7604
0340
157c
23b2
3110
4d2d
5ee1
60c2
74e9
0265
1153
22fa
3ec1
4d64
5efa
61e5
71f3
0126
1f7d
2e3d
3e8a
4d79
529f
62e6
7123
029b
131a
2e61
3014
4d50
5e72
62a1
739c
0360
11cc
23be
3f29
4b0e
5ebe
62d8
7495
047c
1e7e
22fa
3ea6
4b84
517c
6519
7359
0352
1e48
2e1c
3e71
4c6a
5301
6393
7e7d
01cc
10e8
2281
3fa7
4c60
5187
6231
70f7
03cb
13f6
23e0
30e4
4c0a
5f22
616f
7435
040a
11b2
21d5
3f66
4c09
5149
64fb
709d
040f
1e4e
2014
3e15
4e8b
5191
63f5
7ef5
0ef1
1efc
2cf7
3ec2
4024
5086
60ae
7e2e
0ddd
1d96
2d7f
32ae
4228
5104
6d93
7d6c
0087
1dc4
2d3e
3333
41d5
5061
6ef4
7d86
0d0e
1d4e
2dc7
3028
42c6
5178
6f9e
7ddf
0e60
1dee
2d06
30c2
43a4
528b
6f10
7bfb
0e03
1ccd
2ce0
309a
42f4
5299
6fb4
7bb7
