0e72
115e
204d
3158
4340
5031
6f69
7bcc
0f56
11c8
2dce
30e2
43f8
5eca
6dbb
7d53
022c
11a6
2f6f
3fa3
41d0
5f97
6f60
7dcb
046f
1dc2
21ef
3c27
4e04
5e99
60c8
72c8
04f6
1fbd
2515
3cd8
4cce
5d6c
6ca5
736c
000c
1742
250e
33ba
4e40
58c2
6aed
7e9b
0f9c
11bb
2d9c
300c
4370
5410
6eb1
7e5b
0e9a
1ce7
2de1
3dab
4236
5301
63fd
715a
0ef8
1b89
2c5c
3887
4f22
552e
61c2
7389
03a7
1ec2
2178
3c1c
4c9e
5195
616d
74f7
006d
10b6
205b
3267
4218
5d1b
6f70
7e00
0e94
1293
2dbf
33b4
4266
5eb1
64dc
7a98
0d0c
114f
2f35
3277
42de
5f4c
621d
7e58
0025
1a44
2dcc
3f68
43b2
5387
61ca
7e75
015f
1fb7
2fe8
3f17
4dd6
5216
6fc1
70c5
04a1
1377
23dd
3445
4d8b
5d53
6b13
7ec6
0437
1488
2310
3e5f
4cbd
5fdd
6e04
7178
02f4
1ce0
2149
3e90
4cc5
52f5
6dd0
74bf
0280
1ee2
216c
3e9a
4cc2
5268
6f22
7708
0111
1ff8
22c8
30b6
4dd5
5f22
6d34
7f77
0fbc
1519
209f
33d1
4fdb
5e33
6f55
7dcd
0801
113f
2b41
3648
45aa
5f16
60eb
7e27
0be2
1e92
2bc4
3fe5
4310
518c
6f23
70ce
0f46
1ce1
2cc3
3e0a
4116
52b7
6297
71bf
0c53
1b8c
2f0e
3047
4248
5feb
6e9c
7fc7
0cfb
10d2
200e
3fa0
43bf
5dee
6e6a
7b0c
035d
1257
2fd9
3419
4331
59ff
6d9e
7c91
022d
13fb
2293
3100
4e86
5b7c
69ca
7e05
022e
13ea
2fe4
3f56
4109
5481
6b86
7e58
0c0b
1e5b
2d12
3faf
4d77
5500
6350
7e52
0dd3
1e94
2f65
3b32
4de5
534f
6134
74ec
0204
1f20
2443
3f0d
4d2e
514c
614d
737a
027f
1f6c
228d
3bfc
4c41
5f33
6f1b
725a
035f
108c
2045
306f
4c8c
5099
6e5f
7fd9
02b7
1e30
21b4
3cc1
41aa
53eb
6094
72d2
0405
1dc4
2fe4
3f98
426a
5382
61f2
711c
02e3
10e0
2c18
3283
4142
5ef5
6efd
7f7d
0b08
140d
2e76
3387
4739
5e8d
6f6f
7d18
0bba
10b0
2e2e
34c0
42d2
5cda
61a6
7e8a
0cbf
1f83
2bba
331a
4403
5e7f
6273
7bc2
0f4c
1d67
2e47
3187
4294
517b
6119
7e1a
0dee
1a8f
2cba
3f6d
4f35
53d1
6345
70d4
0d30
1dde
2cfc
3e82
4ee1
5483
6c50
7f20
0c70
1335
20c0
3f99
417d
5bce
6eb2
7cf8
00ae
10b7
237b
3251
4fcd
5ae8
6d8b
79c9
0f85
1277
2400
31a8
4f8c
5b92
6bf3
7011
0395
1fd9
208a
30d1
4f5a
5bbc
6a62
7eae
0cc9
1151
2be1
31f2
469e
5141
6e58
7dfe
0c06
10f8
2dcb
322a
4fc0
52c6
62b8
7b07
0ce0
1f0b
2d87
30b2
43f0
5fae
6fa9
7a62
0d85
1f21
2f53
3371
41b7
5cfc
6daf
7c8b
0fbd
1ec2
2f9b
32f1
4dfa
5ec9
6f7d
7fda
0fe2
1044
204c
3110
4eb3
5fc0
6dc1
7014
026e
1247
239d
301c
4ec3
5d5d
6957
7e27
02f8
1121
2205
3159
4e6a
5e3e
6f4c
7d52
0cb4
1060
2d0a
3fa6
4185
5e29
6031
7d22
0e00
1f42
2019
31fb
4f2e
52c5
6fff
723b
057b
1c38
2117
3d51
4c1e
517c
6d96
71ca
00a3
1d91
215c
3c78
4dbd
51e5
6037
7222
0f44
1cd9
2b79
3e61
400c
56ce
6618
7f53
0ddf
1169
2da7
30c5
4197
5f9d
64ce
7f93
0e33
1264
2f45
33b0
41af
5c34
626a
7b0d
0edd
1093
214f
34d8
4d88
5d1c
6184
7ec9
050c
1ec9
224a
39d7
4aea
539c
61fd
71a4
