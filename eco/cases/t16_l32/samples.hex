01a7
1eaf
2d55
3f8a
4f8a
5d26
60a8
7d25
027e
1e24
2de8
3dba
4e3d
5cd7
6032
7cb7
0fe4
1e29
2fe5
3f4a
4f53
5fbd
60ea
7e8c
0c86
141f
22ff
3365
40a9
5358
6fa0
7598
0c8d
117b
204d
335f
4c7e
50dd
6b2d
7222
001b
1d17
2dd7
327e
4be3
5230
6c08
7ec6
0ff1
1f90
2119
3eba
41f8
50d3
621e
7eab
03cf
123b
2325
3c40
4362
5019
657b
7136
00f3
12ee
2338
3f52
4076
50e7
62b1
74d9
0dc2
13ab
22b0
3f0d
4137
5296
6df2
744c
0d3d
1f73
20fc
3fd8
408f
5d74
6f99
7f7b
0277
1e2b
2b5b
3d83
406b
5b5e
6f43
7b66
048a
1eff
2fe3
3bd6
4322
5d93
63c7
7c3a
0130
12f4
228e
3d3e
43eb
5d34
632d
7121
0fb0
1008
2f03
320e
4f2b
5ef9
6dc5
708a
0e21
1dea
2da7
3300
4bb0
5fc0
6ba2
7090
0c74
1f40
2e20
315a
4ec4
5ffd
6d9c
7f41
0c54
1396
22a4
340f
4183
54e2
600b
7233
0f50
1f76
2283
320d
4e88
53da
6e0f
7275
0cef
1ccf
2d84
341d
4ed0
51e0
6f2b
7fdf
0fd6
1d86
2ebd
3e19
4f8e
5f66
6243
7d12
0317
1c08
2e42
3e58
4ec8
5f07
611a
7c5d
0293
1e5f
2156
3e16
4fc8
5ee4
61cb
7e56
02a3
13c0
21fe
3d80
4326
5f7b
63a4
7011
0161
11e1
2faa
3e0a
4f90
5c27
6156
7fc6
01ee
1ccc
2c82
3e9e
4e97
5b58
6f42
7c4c
0e68
1c3f
2dcb
300c
4de3
5cfe
6dc4
7c0c
0b28
1e13
2aca
32ae
4ba3
5f9c
6a27
7f78
0f28
1fb4
2ed6
306a
4d07
5f69
6010
70e2
0292
12af
2312
3e9d
41d2
5e46
63bc
7129
01c1
158e
22a7
3fcf
40fa
52f1
625a
7377
0c90
1307
231a
3129
40ad
53d9
6eaf
7446
0ed9
128c
2207
3e5a
4204
5f26
60ab
7347
039f
10f8
2202
3b99
4411
5d9a
62aa
7eea
0088
1f37
2056
3dad
4161
5095
6174
70cd
0be8
1b0e
2c0a
31dd
4d7d
5eec
6bf8
7d5e
0ea3
1f2f
2f3f
3f99
410f
5e8c
6047
7edb
02ef
1131
2364
3c4e
4392
5e6c
65a2
7108
0447
123a
22a1
3cec
43bb
509d
66d8
7101
0241
11b5
222d
3e58
4549
5c75
6370
7092
0e22
1326
20bc
3ef4
4335
5fc4
60a6
7090
0b72
1308
222b
3098
4199
5204
6fd1
72b5
0bd6
119d
20c5
320c
4033
5197
6004
731f
0cc1
138b
2237
3110
4285
52ef
6eb5
72cf
0077
1f32
201b
3d70
41f3
51aa
619a
7ee6
03aa
1b6f
2d91
3da9
4058
5ce2
621a
7b9a
00bd
1b55
2c61
3082
4f7e
5eb5
6fd3
7d3f
0e23
1d59
2ccb
33fa
4bff
513d
6bf9
7016
0d8b
114c
210a
33c8
4db1
5201
6c4d
72cd
0dbb
1550
21c1
3476
4f7f
53a5
6f73
74b0
0115
1117
21ec
3f90
40dd
506a
6dae
71d1
042a
1d32
2ef9
3bbf
4ebc
5c37
6051
7ba9
0262
1de7
2058
3c0e
413b
5f88
6437
7d98
01d1
11b3
2283
3c65
425f
5eb4
6460
7f8b
00d6
14ca
220b
3d0c
4209
5e33
6182
7199
01fa
12d5
20f1
3ddd
4202
5d8c
623c
7024
0e67
10dd
21b7
3da4
41d0
5180
6ff4
7f86
0c8b
11de
20f4
317b
4179
513a
6fb2
7257
0bd6
10ee
2f8c
31f3
4f20
509e
6d43
7115
0adb
1bfb
2b8f
3099
4e9b
504f
6e5a
7ec6
01d0
1f2c
2fe9
3ed6
41ba
50bf
610d
7eed
04ba
122e
218b
3ce5
4378
505f
659c
70b4
0238
13f3
2274
31a2
420d
531f
6285
71ce
0d33
12b2
2180
31f6
4161
5313
6fcc
7408
