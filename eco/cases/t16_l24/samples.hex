03b1
104c
2245
3f7b
4fcd
5ed9
6e89
7006
0263
1212
2208
3135
4ef8
5d71
6c8f
7099
000c
1f84
2063
3f0b
4fad
5efd
6198
7039
0d99
1de4
2b5c
3f5a
4268
52cb
62ed
7d0b
0027
1e5f
2f4d
3e76
4124
500b
635b
70b4
035c
1cca
227f
3c19
4df2
512f
61a2
72e3
0fd8
1f5c
2030
3ded
4fa3
5faa
6db7
7ff6
0e92
1fd4
2f7e
3470
4276
5ddb
6cdd
7b90
0f42
105a
2f8c
328a
4250
5f71
6f9d
7c4a
0c8b
1e7e
2b23
3dcd
424a
5323
62ca
7ee3
0f36
1215
2d7b
3090
417d
515a
62d3
7f66
031c
117f
2288
3ed3
4e42
5fae
6c74
71fa
0063
11c7
211d
3f2f
4fa7
5e5c
6b2f
71a8
0e8b
1294
2ef3
3339
437b
5e11
6ef2
7c60
0101
1180
2062
319e
4e37
5e07
6230
7e70
0184
1dd5
2008
3c08
4e1f
521b
6137
71b3
0eac
101b
2c03
3ef5
4149
527b
62ae
7190
0c17
1eb0
2b5e
3ea7
4126
541d
6442
7f00
01ad
1c85
223e
3d28
4d12
5119
61ba
7fa9
01a1
1cf1
21f1
3b19
4c22
51f4
608c
72f5
010f
1dae
20cb
3f1f
4d1c
5122
6e70
73bd
01d9
113b
23b2
318d
4dba
5c11
6bd4
7fad
01c2
11e7
2338
31c3
4f41
5e14
6c97
7f48
0e4b
13b3
2fd5
33f8
438f
5c22
6eab
7c15
00bf
12a5
211b
341d
4148
5b45
6e99
7ea6
02e5
1343
2206
31af
4088
5cca
6eca
73e0
0169
10fa
2011
3d5a
4fa1
5fcc
6087
7378
0154
1e44
2efd
3d84
4d72
5119
6218
72fd
0027
117d
205f
327f
403c
5f6a
611b
7f6f
0025
1514
2fbb
34b8
42c5
5e0f
6fbc
7b60
0e31
1e9b
2d6f
30d9
4079
509f
6f8b
7d58
0d76
1e6b
2d27
3de9
4303
5369
63b8
7e8c
0c48
11fd
2b84
3edb
4550
50d7
621a
705a
0dc1
1437
2f47
32eb
426d
5f82
6d9f
7cdf
0ff9
1efb
2000
3104
401b
5009
6c7a
7f59
019a
11a3
227e
325c
4dd8
5d01
6b15
724a
0214
1443
221c
3139
40d8
5cce
6cd4
734d
04b9
1213
23bb
31dd
4e4e
5c08
6eac
7245
03b8
103b
21b7
305a
4f28
5c9f
6033
71de
02d6
1df6
2f89
3d24
4c67
509d
62bf
71dc
00f3
1195
2fdf
31d3
4fe7
5e50
61f4
7071
0e6f
1260
2ec5
33df
4290
5ccd
6fc6
7b78
0f0e
1314
2047
3241
4174
5d71
6ef1
7acb
0d40
1274
2e58
33fe
4237
5f22
6e50
7c5c
0d8f
125a
2a1c
3120
4466
512a
61f0
7e23
0c94
1fe3
2a45
3f34
42f4
53b4
63d7
703b
0c41
128b
2c5a
3172
438f
5fd0
623c
7eb1
0e1f
13dd
2e49
3223
436a
5f36
6e04
7cbe
0a01
1f9c
2d8b
3f45
4154
52a1
6fb4
7f56
0b61
1d83
2afe
3e1b
4310
55c7
63ba
7fe1
0eeb
1f00
2e71
3c5e
41bb
52c2
643b
72ab
00ee
1c1e
2054
3c65
4dd1
53a2
611d
73d0
0e37
1b2a
2e69
3ca7
4f7f
53f8
614c
72a8
0c24
1ce6
2d6d
3f96
415e
544c
6307
7f38
0c73
1dc5
2c8d
3f38
4fcd
5474
6311
7db2
0d03
1c3b
2dfb
3cf2
403b
5283
62cd
7fa7
0d9a
1b09
2fa6
39dd
4eb7
53f3
60d2
708d
0fb2
1d4a
2158
3b3c
4d9b
51cb
6f23
73df
0dca
1dcd
2ee7
3f75
4f1d
5239
6dea
70a0
0e82
124b
2f1e
3314
42bc
5ea7
6e47
7bdc
0195
10ff
22a0
313a
4f3c
5ce7
6d07
7d86
03f8
129b
2458
3149
4e5a
5c73
6eca
72b0
0eb1
12d0
2e64
3e79
4233
51d5
60b1
7085
0c0f
1eb1
2a89
30fb
43e5
5471
6484
7e6c
