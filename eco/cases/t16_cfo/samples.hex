0158
1fe3
2ed2
3f1d
4cdd
5f08
60fb
7f8d
03a5
1087
2c1e
31bb
4c67
5f2d
6412
725a
0054
10bf
219d
3122
4063
5eb1
605b
7eea
0c7b
1205
22c7
30b4
4348
50a2
6d34
7e07
0e73
1fe6
2043
3422
4fd0
51a1
6ca1
7d50
0f59
1cc5
2098
3450
4034
5362
61dd
7e40
0083
1e3a
2127
3f5c
40f1
518e
6383
7fdb
0073
129d
2129
3a7a
41ae
5c8c
6f1e
7491
0e4f
119a
2242
3d7e
426a
5127
6d81
730c
0c88
1dce
2389
3e09
4202
506f
6d1b
7f4d
0de5
1142
2d56
3fd3
4037
5f66
60ea
7f82
0329
1003
2c87
30b8
4c0a
5f31
635f
706d
0141
1159
2dd6
3cee
4fa3
5d37
610f
7302
0f06
14b4
2f5c
3d23
40bd
5c09
6e04
721d
0f4f
1fcf
20bd
318e
4dac
502e
6eb2
7f46
0f9e
1cbf
2f01
32e7
4e6d
52f4
628b
7d2e
0e9c
1a8b
2106
304c
4301
5174
6187
7ca3
0c92
1f7d
2350
300f
43a3
5223
6cd6
7e5f
0ff4
1f9c
2413
3093
40fb
5470
6f77
7f8e
0109
1c2b
212f
32cc
4ed4
546c
616e
7de3
035d
1f92
2eee
301b
4f96
50cb
64e3
70d9
0427
11d9
2d12
303b
4be4
5efe
6239
7367
00c9
1482
2f8c
3ffd
4d6a
5fc9
6fc5
7474
0ff4
119f
2033
3e02
4020
5e6d
6b95
7321
0e68
13b9
2d26
3fca
4eec
5d9a
6e63
723e
01f9
1111
2b95
3059
4c00
5d6a
6201
7392
011e
1de8
2d6e
32cb
4f21
5009
632a
7edc
0f7d
1c09
2ee4
33f4
4eb1
52a8
6165
7bcf
0f54
10ee
2138
3078
4e82
5ee2
6ee2
7db1
0d74
1380
2089
3d4d
403d
5d7f
6c51
72db
0db4
10d7
2470
3ee3
408c
51bd
6bc4
7116
0d30
1ddb
2518
3114
432f
5207
6b9c
7cf6
005e
1f95
2024
3e1d
412d
5e8f
614c
7ef8
030d
121d
2ccb
3e36
4d88
5db0
63ec
7231
013c
1119
2f62
3ef5
40e0
51a9
6115
70bb
0e53
1dea
22c4
30b0
41d1
530d
6dc7
7cad
0c0e
103d
2168
3fe4
41ba
5d65
6c99
7fbb
0cfc
136f
205f
3bed
4170
5cd8
6c67
72d9
0eda
1ee4
22d8
3e4a
42e6
5fae
6d83
7f4f
0cfd
1d1b
2529
3032
4420
51a2
6ebe
7d42
0ece
1cc5
20d5
3129
41e2
51b6
6f9a
7b3d
01ff
1b79
2e61
332a
4ef1
51fe
6301
7da7
04ab
1e18
2e22
3f73
4e7c
50d7
63ad
715d
0403
12da
2dd6
3ee9
4f27
5dbd
61ed
7448
0367
12bd
2d92
3110
4c89
5eeb
60c3
754a
01cd
12b2
2c61
3fab
4da8
5ca1
6028
73c2
01bd
146a
2bb9
30db
4d1d
5cd7
6fcc
734a
017d
14aa
2b6e
3efd
4c25
5c83
6f9c
71bf
0e1d
1342
2da3
3e70
4107
5cbd
6c0f
70a5
0c81
11e3
20c2
3dda
41c5
5bf7
6b01
70b7
0ce1
1046
20c9
3109
418c
5d9d
6d85
7d81
0c9f
1d9c
2382
32d8
416c
514b
6cf8
7ac8
0ebb
1d7a
2ef7
3f2d
4180
5fb1
60d7
7e89
0136
1043
2ca3
3ca2
4d25
5ce5
62a3
731e
03ac
1fa3
2de4
3e26
4f34
5150
63b0
7155
025a
1ecd
2095
335f
4d02
535d
6365
7e41
0faf
1dcd
2fb7
34a6
4fa4
5095
6fe7
7d6a
0ea0
1e26
2361
33bb
4f93
53b9
6e4e
7d5b
0104
11fa
21fb
3197
4034
5f8f
6d84
7f5a
0238
153b
2e5a
3e1b
4b9d
5dd1
61ec
7443
0165
1e9d
21a7
3fe2
40b6
50cd
6f6a
708e
0e7c
1e3a
23b0
3027
4384
5327
6f43
7d78
0edb
1fb8
2d96
3238
4f77
5ef4
6ff2
7ebf
014b
138b
2df9
3dfc
4d93
5d47
604d
7564
038f
109a
2eae
3fe7
4dd8
5180
6242
711d
02c5
1e41
2db9
334e
4d88
51be
6450
7e32
0246
106e
2c76
32bd
4c6f
5fc8
63f3
7dc1
032c
1f86
2fd9
34ad
4aa8
5094
624c
7d27
0008
12b3
2074
325d
4ec4
5099
6ed4
7fee
0b2b
12b3
22cf
3d17
42eb
5e67
6b02
72ba
0e43
1471
2112
3f03
4073
5ee0
6cde
72cd
01dd
133c
2eaa
3d38
4dbe
5d3d
6113
729c
0db0
1fe3
2e69
3caa
41f7
5c5b
6f29
7290
0b92
10bc
2279
3ca4
44d0
5e10
6c59
7048
0c48
1075
21d9
30c0
406d
500c
6bf2
7c53
0e62
1b7b
218b
31d3
43a9
50a2
6183
7a37
0d97
1dca
20df
3deb
43a1
5f44
60a0
7dc7
0bfc
10b5
228d
3b8e
43bd
5da6
6c53
7034
0e49
1e86
2392
3e15
42ec
533f
6eb2
7f9e
0eda
1c23
2305
3032
4398
5481
6181
7d3c
0de5
1bb3
2259
311d
4402
5147
6e97
7ee8
0db6
1210
2267
3b53
45ff
5f1f
6e3c
70f5
0f21
1ef7
22ab
3e05
41e5
51a3
6e9a
7fa9
0029
1ac5
227e
312d
42e8
52c4
6064
7cd8
0206
1d8c
2f82
3031
405d
51df
633d
7dc6
0460
1f6a
2e9b
32a3
4d66
5ff5
6473
7131
016d
1ef1
223b
30f4
4e61
54a4
618d
701e
0f0f
1ef3
247f
3339
41dc
5433
6fda
7dad
0052
1101
2062
3122
4f1a
5fbe
6eb2
7029
0317
11c5
2d0d
3dc4
4f80
5d3a
6d1b
76a2
021a
145a
2011
3bf5
4f54
5df6
60a7
7478
0fd2
1431
2c72
3d99
4ed6
5c45
6096
73d1
0e59
1536
2d3d
3dd8
403e
5b8d
6e9f
7466
001e
12f7
2c46
3dfc
4de0
5adc
6f2b
72c0
0ec8
1fd7
2e15
312c
4e4b
5e03
6ddd
7fdd
0d99
1dbd
2031
33ba
40fb
518c
60e5
7aea
0c89
1cf5
2079
3066
4156
509a
6d61
7d90
0b75
1ffc
2289
3d23
4372
5feb
6d1a
7ff0
01c0
105f
229a
3043
4f1f
5194
60c0
72a2
0438
1f8b
2d62
3087
4da1
5018
65bd
72b4
021c
1be8
2f75
30f8
4eb1
50ab
62e6
7f82
004f
1ab6
21a8
317f
4f12
52dc
6f9a
7b47
0cfa
1032
23e8
31f7
40de
52d4
6c86
7daf
0d23
1fef
236e
3f0a
4327
510c
6b2b
722a
023a
1f90
2170
3008
4111
51b8
6049
71a5
05e6
1f75
2d07
30e5
4b86
5037
6577
7139
01d1
1ce8
2ed4
3249
4f74
5108
6329
7c81
00b4
1b6b
2143
3416
4008
53e9
6101
7ca8
0f9e
1fc3
2ec1
3448
4e10
5167
608e
7d03
0366
1159
2d15
3359
4c42
5f2b
6252
737c
0321
122f
2eb2
3eb5
4cd1
5f47
609a
74da
013d
15a2
2ea2
3e43
4f9d
5e86
6d9e
7418
0f3d
11a5
2f3f
31d1
4f0a
5f62
6f61
7ebb
0fc6
1c78
21d1
33ae
4f4d
5289
60a1
7b37
005c
1ecf
2e50
32da
4ef3
5f71
627f
7e5f
03db
1fe6
2c4f
32a8
4bb7
508f
6290
7169
03c9
1ea8
21b8
325b
4e83
526c
60bc
7050
0032
1d51
22fb
34c7
4ee4
548e
619a
7cf4
0047
1e2c
2079
352c
4d9c
5427
60a1
7d53
0f69
1e20
218d
3443
4f13
5477
600a
7d48
0255
1d95
2395
315d
4ebb
565d
6ec9
7da2
0168
1d48
2345
3290
4088
54a0
616c
7ecd
01be
1d24
2457
3218
403f
54ad
61c3
7f1a
012b
1ebd
245b
3149
4f39
54be
629c
7ef9
0343
1d94
20ac
321b
4e42
51bf
641e
7078
074a
128c
2e3a
31c1
4c8b
50a5
63b5
72ca
0438
1ea9
2fca
3258
4d0c
51df
62a2
70a7
01cf
1e02
2140
3565
4e35
5370
6165
7e8e
