0139
1180
2e8f
3159
4deb
5d73
6113
7ee6
0259
1167
2f34
3121
4e74
5168
605d
7cf7
0f9e
1e51
2fe1
3054
4e13
5fdb
6f4c
7ee6
0f33
1e7a
22bf
3eaa
4147
5dc1
63f9
7305
002d
1c1a
2349
3013
4245
5132
6ef1
7199
0055
1c77
2242
3195
43b8
52b1
6b66
708a
0eb8
11b3
21e4
3eda
4f5e
5246
6f5a
7f64
0d73
1f20
2045
3d8a
4e57
5e4d
625f
7e30
0e42
1e7a
200a
3e99
4f86
5dc0
6347
7f41
0f36
1ea0
2028
3c84
4309
5c36
600d
7312
0e74
1326
2163
3db2
4199
5f0b
607b
7008
0018
13b9
2da8
30c1
4df0
5202
6ec0
70b6
0f92
1208
2eac
3020
4e58
51be
6128
7e87
0d12
11a8
2e77
3f80
4b97
5e32
64a6
7e09
029e
1e4b
2de8
301f
4ea5
5fc8
6113
70ba
018a
1fcc
20ae
323e
43ec
52b4
6e49
7291
0168
1dc2
2353
3208
42fe
500e
6fc5
72d2
0e4c
1b3f
248d
3f9d
41c1
5f61
60da
715e
0d40
1cbd
2300
3290
4246
530c
6c52
7303
0fae
1f23
2255
3023
44a8
52f0
6b90
72b4
023c
11e6
2fa7
31b5
4f63
5200
6c35
7d09
028d
1ec2
2ddb
315d
4dec
5379
6d07
7c54
0050
11e7
2cb7
3190
4c51
50bf
603f
7da3
0f8f
10a8
2dd2
3e4e
4bf7
5bea
623d
7e3b
0148
15da
2d15
3d35
4d8e
5e4c
60ee
7bdb
03de
1390
2aa3
3151
4f77
5f9f
606d
7cc8
02a4
10ea
2e3e
326a
41cf
50df
6190
7fd3
03c6
1c57
22c9
359b
408b
514e
6dff
7f3d
0083
1ea7
2018
31b1
4eef
5f7b
6e6b
7083
0c75
1e95
2000
3e67
4f22
5f66
6176
7d2b
0df0
1fcc
22f3
3ccb
41cd
5e5b
6346
721c
0e89
1f87
218e
3cfe
455e
5de0
64c0
7544
0d7c
11db
2fdd
39ed
4fc6
5cd3
632e
70e4
0b62
1126
2fad
3ab8
407e
503a
61a4
701f
0032
1f5f
2ee0
3076
4f3b
512a
6f09
722c
044c
1f48
204d
3233
4396
5337
6e8a
73ba
0fa5
1022
2f11
30f7
4f16
5070
6faf
711f
0bd4
1e93
2dfd
3de3
4d07
5009
62c4
7d0e
0f2b
1fa9
2db6
304e
4ee3
50dd
6ff5
7e8f
0335
1530
2a50
31bd
4ede
516b
606a
7d93
0551
10bf
2fd4
32a0
4fb6
5ddd
602b
7f65
0385
1c9a
2039
3471
401c
5319
6ca0
7f54
0060
1bbc
218e
314d
42bc
50c5
6dcf
713b
0c47
1aeb
25ff
3028
43cc
501c
6046
71fd
0a4e
1bd6
23f1
3dbb
447a
5e8e
617e
749c
0d2c
115d
21bd
3c97
4512
5f37
6106
7380
0c85
1e89
2387
3bce
43cb
5df2
6f8a
72ba
0c36
1d5f
24c7
3b56
42f6
5d6c
6f7c
74d2
0ca3
1007
2f9e
3cce
4f5f
5134
6ebd
71e2
0d3c
1456
2dc5
3d12
4e91
5ede
61b4
7e89
0f9f
1065
2d8d
3ddc
40b3
516a
6eec
749c
029f
1ec3
2e3f
31e9
40ac
5f8c
6b2b
74c2
0526
1d17
227b
30c8
41b4
5337
6daf
7ff9
02a8
1aef
2296
32ac
4f33
55b2
6c70
7e41
0eb0
1bbc
2342
3436
42da
5199
6eb2
72fd
0d06
1bc0
231d
3ee8
4175
5f21
6fff
706a
0f1d
1d6e
2421
3f1b
4415
503d
6e38
7ee3
0011
1068
21cc
3269
4300
5222
6b6c
72ee
008d
1f61
20b4
3de5
40a2
502b
6d4a
7f35
0e8e
107d
2052
3b69
4bd1
5dbc
6143
7bfe
01cc
1edd
2e96
3fb7
40c3
5ef9
6ee3
7fbe
0277
1ed6
2ee2
300d
413e
516c
6cad
70fb
01b0
107d
208a
3062
4fb7
51bc
6dd5
7ef2
0de9
129b
2019
3de1
4cfc
505b
61de
7e14
0e0f
10ec
2c50
31ea
4e89
5376
6e4f
7f90
0347
14aa
2b03
305d
4e1a
51d0
60f3
7cbe
0147
1399
2d9a
30f7
4ddd
5f19
61bb
7e3c
0df2
11f5
2d4b
3dbd
4a9d
5bfc
65d5
7c44
0de1
10e4
2c0a
3c71
4ee5
5db2
63da
7f3b
0c14
1407
2c89
3d53
4e80
5c1e
6473
7f30
0db4
1194
216f
3c77
419a
5bee
628f
70a4
0f39
1e91
20b7
3eb8
4180
5c4b
645e
73fe
0e67
1e1b
210b
3e81
43ab
5dc8
6e93
7648
0bd0
1dd0
23ab
3f37
43ad
5f96
6003
73a0
0d20
10dc
2e75
3f39
4111
51f6
6e02
72f6
008d
130f
2cb9
304d
4d2f
5462
6d5a
7f94
01cd
1fdb
2e52
318d
4c8f
5170
6cc3
7de2
04a2
1dc3
2068
3114
4f2c
51c9
6e73
707a
04b8
1bef
2098
33f3
4167
51e7
6aaf
7f3b
0fb7
1d7e
22c9
32d8
40e6
544e
6b44
7f1c
0030
1e96
2394
3f4a
40b4
5228
6c75
71fb
0bd8
1d45
2381
3ea3
4339
5dbe
6096
705c
0020
1029
21a9
3e47
4216
503d
6fd7
7e58
0365
12ea
2db0
3f81
4bab
506e
6d4f
7d66
026d
1356
2e0e
3f11
4ea4
514a
6f81
799c
038e
1102
2c11
308b
4ddf
5fdf
6f23
7b16
03e0
1f5b
2f47
3376
4d6d
523f
6cc0
7fbd
0386
1df8
205f
33ad
404b
52bc
6fe4
7003
00c2
1fb9
216e
32a9
4d6e
5044
603e
7e6b
0c2d
114f
21b7
3dcf
4ec0
5f8b
61e1
7d9d
0dd4
1fe5
209f
3efc
4192
5e23
62e2
7179
0e9c
1f27
216f
3f8f
4377
5c18
63cf
7186
0c7b
1faf
220d
3d37
44a9
5c36
6044
72ea
0a9e
1eaf
223b
3df3
4344
5e93
6eac
7578
0aa9
1d98
2434
3d7e
4466
51cd
6f0e
7475
09b4
1d5c
226c
3cd5
4478
502f
6f7b
74d2
0cd5
103f
21a0
39c1
4ee1
5ed5
6f2a
7132
0c5b
1097
2cc6
3b6a
4e4d
5dbb
61e8
7fc4
0f34
1247
2024
3e20
4e1d
5f11
6e18
7f2d
0308
1080
2f60
333e
42ba
51cc
6d14
7490
0119
1f7e
2f3d
304d
4f76
502b
600f
70a3
0d7f
10d8
2e05
3e13
4c96
5f9f
6104
7e4a
0182
1fb3
2faa
30f2
4f3f
5f2f
6ee5
70f8
0233
1fa2
218e
30e4
441f
5158
6ba8
72ee
0fc5
1070
2eef
3edf
4037
5ed0
619b
7d43
0d9f
1f66
2f6e
3d10
4c7e
5ef1
6097
7dc2
0bec
1f2d
213c
3e7a
4057
5fe5
61d1
7238
0ccd
1e49
21b4
3bfc
43e5
5cd7
62cf
740e
0d00
101b
2251
3b04
42df
5d1c
6134
7436
0aae
1fa7
226e
3ce6
42d2
5f89
6f74
7461
00c7
108b
2032
300a
4ff9
5162
6c51
74b0
0fcd
137e
2b97
301b
4e7a
5545
6e1a
710e
0fde
1f3b
2df3
3dec
4d07
5eb8
60d2
7e87
0fd5
10bf
2de6
3db7
4a60
5c53
641d
7d65
0f75
1fa3
2f60
3eb4
4084
5d12
637e
7096
0dff
1ea5
2f7b
3f54
439d
5e34
6326
74ce
0f55
1f09
23c1
3f5e
457e
515a
6102
745f
0035
1ec0
2340
321f
4462
5465
6e90
75a8
0e66
1d65
204e
3099
4025
5405
6eb0
70f3
0e10
10f4
2ee6
3e4c
4af4
5e2d
639b
7f5d
0c35
1f11
2f52
3d8c
4075
5c5c
6242
7309
0038
1fea
2069
3b8c
426e
5b48
632f
75b6
0c30
1296
2142
3c8c
420b
5bfd
6323
7085
0d1e
12c7
2e1a
3b54
4fea
5e7a
6216
7fe0
0e86
1022
2e01
3fc6
4211
5133
60cf
71e4
0282
1dc3
2f5b
33cc
43c8
51ab
6f67
7212
0378
1fd5
2f58
32a5
4f8d
523f
6d3f
705a
00f9
1168
2f56
3228
4bbb
543c
6eb6
7c1e
0428
1eec
2bf7
356d
4ef7
5287
6e08
7e81
04b8
1e77
211f
33dd
40b9
5236
6f02
702d
046e
10d6
20e7
31bf
4e14
50eb
6c87
7bd5
0238
1179
2217
31c7
4eca
5378
6ec5
7c3a
025f
10ff
2ef6
31a5
4d16
50c5
60ae
7d03
02d5
1399
2e2e
32c5
4e3b
5ff4
6045
7a4a
03a2
11ce
2e9c
31c5
4d54
5d97
6e08
7cdb
02f0
1ffa
2210
3412
4045
5117
6f1f
7e87
0f43
1e9d
238e
331e
41cc
5f2f
61de
7174
0df9
1e70
24e3
3f9e
42b4
5e52
6f7f
739c
0a1f
1ddb
24d4
3f12
44b4
5045
6f2a
7333
0d40
1d38
22d7
3cd7
4348
5c2a
6f62
72b2
0bf9
1da5
2319
3b08
43e2
5c6c
60d5
71c9
0de2
1f02
23a2
3af3
422e
5fa7
6f41
736f
0fd0
1ada
2021
3d66
437a
50e2
6c75
740e
0345
1e9b
2157
3f4f
4119
52bd
6a2f
701b
016c
1f31
2f92
31fc
4bfa
53dc
6af9
7f63
02b4
1118
2bb7
31fb
4a97
53c7
6d85
7bc0
0300
11e3
2c0a
329d
4b5e
52c4
6f4a
7c16
0423
126b
2ca4
3203
4bf9
504f
60de
7bbb
0142
125f
2d6a
3087
4c8d
5e6c
6380
7bc0
0e48
136d
2daf
3da0
4eed
5d1f
63b0
7c69
0b68
1350
2c3c
3d7d
4c32
5e43
65ee
7d0e
0e79
13a3
2cd3
3a65
4022
5e2e
65e1
7e9e
0bfd
12f1
2e35
3bb5
422b
5abd
64b1
7298
0d32
1ff8
20e0
3dd8
449e
5eba
6ff3
74dd
0f48
1f25
209f
3048
41f4
516a
6083
718d
0ed9
10ba
2c50
3141
4f49
52a8
6dfa
7e9f
0193
1260
2b90
3260
4c77
519e
6daf
7de6
0327
120b
2c06
3278
4b00
51e4
61ca
7d0a
02d8
1f8f
2f1b
32cf
4e53
5180
6cd1
7e26
02d1
1d4b
2115
357c
403e
514f
6d36
701b
02bc
1077
21bf
33c1
4fe0
5219
6e27
7006
00d9
1da2
2327
31cc
4145
5315
6ca6
7ed2
0dce
1e9b
21fe
3dc2
4e0d
51e8
6f82
7f27
0bd1
121d
2018
3e26
4df8
5ecb
62ed
7c82
0dae
10a1
21a0
3bcb
4f58
5b76
6349
717c
0f94
1f0e
2265
3da1
43a3
5b1f
640a
7379
0f87
113f
20c2
3c6f
40fe
5fa1
6f12
7049
0e82
1257
2d89
3f4b
4097
5314
6ea0
70bd
0f6c
1eca
2f6b
3f86
4023
520d
617f
733d
00bf
1c07
2f50
30cd
4fd1
5e37
6098
7343
013d
1d16
2271
3ef5
4068
52b5
6e5f
72ae
00de
1f6b
22b5
3e1b
42fc
540a
6c87
71c6
027e
1f69
22e7
3045
41e8
53d3
6f71
7f36
01aa
1301
2f2f
3337
4bff
5335
6d6e
7b05
00c3
1030
2e3c
3023
4db1
50a1
602e
7f15
0f4a
1f01
20ac
304d
400d
5d00
629b
7f54
0cae
10d0
20dd
3c36
411d
5c6c
60e6
7efb
0d43
13a2
20fa
3ae6
4e91
5cce
60de
70e9
0bcf
131e
2091
3dd0
4291
5eee
615a
7312
0dce
120e
209b
3c70
4675
5d0f
630b
73af
0d9b
1ecd
2085
3cb5
440e
5c51
60b9
747e
0c53
1b89
200c
3c80
42cf
50d1
6eac
7485
0d1b
1c38
2160
3eb7
4170
523c
6e01
7213
004b
11c9
2ce0
3f84
4e22
52fe
6ce8
7d46
0459
1fa4
2e4e
318b
4ed4
527c
6b93
700e
061f
1d48
2fda
343f
4073
511c
6d4c
7f9c
028b
1b58
203b
30c2
40e9
5f5b
6dca
7006
0e97
1b9b
2435
3f3f
404b
5f20
621c
71ce
0bc6
1f1b
22db
3dec
402c
5dca
61f2
70db
0ab9
11ca
2e63
3a3b
4066
5e54
61ab
72f7
00ca
11ae
2efe
3024
41e1
5eee
6141
7119
049a
1ddf
2f1f
31fd
433c
5114
6f34
71de
00e1
1f1d
2f0a
3082
4ede
5e5e
6f99
7052
0e2b
10b2
2e97
3f3f
4c6a
507a
614f
7d7a
0ed0
115a
2df1
31ed
4def
5086
60b8
7cd4
04b0
131d
2b1c
30dd
4d2b
5032
6fbe
7daa
035c
111a
2d83
3154
4fe8
51ae
6f3a
7dae
03e9
1cc4
2190
36f8
439e
5112
6efd
7f3d
0009
19e2
22e1
3385
41bf
50de
6d0b
7362
0ce2
1cbf
2506
3f7e
4058
5e5c
6fda
709c
0d42
1124
22c3
3037
4fe9
5f9c
6fde
709c
0fa4
1430
206d
314a
410e
53e8
6d74
7d42
0fa4
120b
2072
3dd6
4e8b
5f55
600e
7de3
02ab
1e2a
22d7
3e5c
4125
5c28
6219
7245
0f41
1050
2fba
3e2a
4224
5c41
61e4
7012
0a83
137d
2fd6
3bc6
4edb
50b8
6250
701f
0c8a
1351
2f44
3bcb
4df0
50e4
652f
702b
0d36
11a8
2d0f
3c94
4e7f
5cc2
6222
71b8
01f3
124a
299b
3e53
4d86
5df0
6027
7e08
0377
1306
2b0b
3155
4d79
5259
6ea9
7f24
024d
1fd4
2d10
3467
4e4d
525f
6ebc
7159
0261
1ce3
2f9f
361a
4ff4
51ab
6dcc
7026
024b
1e93
2f00
3518
4e80
52f3
6dbd
7e81
0024
10d7
2ec6
30ed
4ed1
551e
6e63
7bb5
00b2
11b2
216b
3241
4ec9
5f0d
60f5
7c53
0eda
1209
2d15
3d54
4c8a
5c1f
6482
7db6
03c2
1367
2d3f
3fa8
4dd6
5ba2
6272
7030
01ea
14a8
2ae5
30cc
4f76
51f9
60b7
7db0
0058
10f8
2ea6
306e
4f22
5e95
6267
7067
0e7d
1cd0
2284
3fe4
4324
5bc3
61f3
7355
00c0
1e79
2f69
32f6
4ec1
5ffe
6fbe
7001
0f74
122d
2e8b
3204
4cc3
523b
6d8b
7f0c
0d23
11f8
2f38
3fc9
40a2
5016
60ef
7e47
0d35
1254
2cbd
3ca2
4c32
5ad3
6473
7e0c
0e99
1134
2f41
3f02
4deb
5b32
61fd
7124
0d9f
1f60
2edb
3c9a
434e
5944
61bb
7295
0c69
1ed3
22cc
3e63
433e
5d9c
63d0
74dd
0a84
1cc4
24df
3f75
454b
509d
6fd4
7311
0bbd
1e83
229c
3d0e
4226
5eb8
60c5
7624
0be7
1cdf
211d
3dfb
4527
5f75
6e48
75ad
0ee8
1b69
2111
3f0d
43a5
5037
6d7d
71f9
0fba
1f63
212b
319f
428e
53ec
6ac8
73f1
0143
1ce3
2164
3036
409e
519a
6b92
72f7
0cf6
1c06
241f
3e24
4ef1
5f74
6e96
70b8
0e11
1c36
22f2
3e8b
4143
5ef0
6f52
723d
0db2
1dcd
21df
3c49
42d9
5dcb
6f1e
7579
0f7d
1f01
237a
3af7
4396
50dc
6c31
7086
0054
1d55
20ee
3024
4262
522a
6e5c
72af
0102
1c9c
2354
3123
4284
51d5
6c9a
725b
0e4e
1b83
2502
3e48
4edc
50b4
605c
7324
0b43
1f6a
2ffd
3d18
4007
5e2c
6065
70d2
0b09
1191
2089
3c6c
4f34
5d58
6022
703c
0085
10d3
2f26
3df3
4237
5d2b
6f7a
7069
0185
106f
2e06
31ad
4322
5151
6b6f
7196
00eb
1edf
21d7
30bd
4037
5faf
6cde
72c2
0e5a
1ac8
21d5
3f27
410a
5fc5
6f0b
71b7
0d45
1928
2296
3f61
41b2
5fc5
60f8
7360
0d11
1daa
236b
3c50
4249
5f5b
6eaa
737a
0c84
10de
2133
3c16
4068
5d2f
6eef
7290
0b54
1248
2f4e
3d2d
4050
5f3a
61c3
7ecc
0c95
1113
2ca9
3caf
4f70
5c7c
6249
7ffc
0e28
1e1b
21eb
3cbf
41e8
5bfe
601f
73e7
0ee5
1132
2faf
3b88
4fd4
5e51
6ff6
7351
0adf
1f84
2e5f
3c09
4f87
50ec
60f2
7142
0d4e
1032
2d60
3c98
4e51
50de
616d
7167
0e7d
1331
2cc0
3c56
4dbd
5c92
66bd
70b8
