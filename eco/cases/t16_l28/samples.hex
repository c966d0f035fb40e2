0e6d
1f7e
2eb7
3e4a
4f5c
50aa
60b3
7183
0b1a
1e4f
2fe5
3ede
400f
522c
6353
716f
0064
1f67
2fb7
3f7d
4efd
5eb6
6f61
7fcc
0301
126c
213f
324b
4155
5d37
6c97
7e40
0fdf
1048
2001
30e6
42c1
5108
6106
7f56
0da3
12d0
2b97
3003
44b4
5fe8
62dd
7caa
014e
10c2
2fcd
302b
4f00
5f15
610b
7f8b
03a9
1d21
21d2
3020
4bb4
5f21
6e7e
71b8
01da
10c7
205e
3044
4f25
5cae
6f4a
7ff6
03a1
11b1
2124
340d
40a9
5d1c
6d33
7ccc
0022
1e2d
20d7
3083
4eeb
504d
6f93
7269
0e15
1f50
2f65
3f25
4f61
546e
6207
7263
005d
1e2d
2ff9
3eac
4cc9
5fc0
6ff5
71a3
0266
1f2c
240b
3015
4c3c
5062
6c42
72b8
0ede
1e77
2eea
3f23
4130
5152
6182
704b
0edf
1213
2d57
3f70
4288
5158
61d4
7be1
01af
11e8
2036
325d
40c9
5087
6ec5
7dcf
0397
11c3
2fc5
349b
4fdc
5bf3
6cc0
7de0
009a
12e6
2c9b
3214
43aa
5c4b
600b
7c3c
0ea1
1374
2c06
30c3
43e2
5f7b
6349
7c7c
0f98
1204
2cd8
3f78
40d1
5174
620b
7da0
0cf9
1fe1
2ed6
3cc5
402a
5255
652e
7098
0d8b
1fb3
2f44
3cba
4d6d
5070
6088
7206
003a
1d3b
2475
3f1f
4d58
5feb
6e3b
73a0
0f03
1c93
2357
3c88
4f7a
546a
6080
734d
0bf9
1dc5
2ec8
3d4d
4f41
549a
6338
73a0
0ddb
1f90
2fca
3eb2
4035
530c
6065
7ff7
0c8b
1098
2dd8
3155
44ad
520a
619e
7e1b
0d8e
1fc6
20bf
3f6a
404c
525e
6125
727a
0fb5
1cc4
2389
3dab
4ecd
5f75
6d92
72e8
01d0
1fb0
2157
31ad
40e0
5d01
6f2c
7fb5
0419
137a
20f0
322c
40ce
5c5a
6d18
7dc4
021d
121f
2ddd
3329
4fd9
502b
6c87
7da6
0f21
14c7
2b32
319c
42c1
5ea6
6207
7ccb
018c
12f6
2c1b
3311
4ff2
5e20
6df3
7b87
033e
1359
2f1c
32f4
40a7
5bea
6d2d
7d0d
0fcb
1141
2e46
3ef8
4f9d
500e
613d
7f81
0d3a
1fac
2dea
3cbe
4019
5270
637a
7f9a
0eeb
1e0f
2f37
3de7
4016
53de
61cd
7fc0
0c93
1df0
2f9f
3c91
4f69
52a3
636b
71da
0d70
1c59
21e8
3b18
407a
51e6
612d
7345
0248
1c37
2396
3ea6
4e86
5186
6f33
7393
0cdb
1c30
2253
3ca0
4fa9
5329
60aa
7322
0b8f
1e59
2080
3c71
4efd
544b
6270
72a7
0dfd
1e91
2fad
3da3
420d
5241
6218
70dd
0d9e
11cc
2dc3
306f
43a2
5195
62b0
7cc1
0dd9
13d3
2cfb
3e19
4343
525b
60ee
7da8
0cbd
148e
2cf3
3fce
44d8
50da
63ae
7d6c
0ff1
114e
2daa
3ece
40ae
5df4
628b
7ef0
013f
1f4b
237c
3e41
4d57
5d20
6059
7188
013b
1133
219b
30f8
40af
5da5
6f00
7faf
03ca
120c
2fde
34ef
40ba
5e50
6cdc
7eaa
00dd
10a5
2079
3415
40a3
5de8
6d46
7ca1
0fd0
1343
2c9c
32ed
419d
51bd
614b
7bce
017e
10d2
2f3c
30b3
4e34
5ee8
6f82
7ed7
0fff
1d07
2210
3ea7
4b75
5d53
6e6b
7289
0f14
1e2c
2e94
3c17
4ef1
508f
6135
7112
0d86
1e5b
2ea6
3c15
4fb2
535c
63b1
714d
0cbc
1d3d
2085
3cde
4dc3
5458
62c6
71d7
0eda
1d47
2041
3ce1
4099
53d5
6226
729a
0b10
1c3c
2021
3ced
4fd7
5414
6243
7334
0be9
1e2a
212d
3950
40a2
53d5
6330
737e
0ac1
1e11
2102
3ab8
40a5
550d
63cb
7404
0a2b
1dae
2fa5
3b89
41c9
537d
60d6
73f9
