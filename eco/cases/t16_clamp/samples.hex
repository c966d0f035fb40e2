01d8
1135
2df1
314e
4e83
5e66
6e12
710b
03dd
121a
2cfb
3324
4cd2
5d25
6c7d
7149
0fea
1fa8
2121
3f7a
401c
5f6f
6181
7fa0
0c5a
1ef5
2317
3fd9
4214
51b5
6250
7ec4
0e03
1dfe
237e
323b
4eba
5077
629a
71c2
0151
1c60
214b
3395
4d96
5270
62cb
71c4
0f19
1e5d
2f86
3eb0
4f8f
50c3
6047
7f93
0ebb
1399
2d81
3c0a
43a5
5ec5
6056
7c29
005c
1150
2116
3d60
40a1
51f4
62ec
7ee0
0d74
1f51
21ac
3d6c
435d
50e0
650a
7d77
0fb4
109c
2f60
3fd0
4159
5e6f
6cf2
7f8b
0307
102d
2b07
304a
4e6a
5c81
6ba0
7141
004a
103d
2c49
3e40
4263
5e88
6d34
7c90
0de9
1411
2ede
3d83
42bf
5c9c
6e60
7e06
005a
12bf
2fec
317b
4ee1
5f54
6f5e
729f
0fd3
1e9a
209b
3472
4d5d
50a3
6076
7409
0dd5
1eb4
21e4
30b9
40bd
50b4
61f8
705d
0ddf
1f3d
2237
3d91
42d6
5241
63bf
7ef0
0f4e
1ccf
242e
3059
402c
5391
62b8
72a8
01ae
1a1f
20a3
32cc
4d5f
547f
60ed
7211
0189
1c8d
2ff7
3010
40b1
5110
6041
70a1
03d9
1179
2e06
3077
4cea
5eba
6d8b
70e0
022b
11eb
2e47
3f5a
4fca
5db8
6f15
7d62
00a3
1464
2f12
3c70
4082
5dfa
6ea7
7cb7
0139
14d6
2d96
3fe3
4f35
5cd9
6ce7
7f49
049b
1198
2c66
3281
4c96
5d76
6b92
728d
0036
1045
2d14
33ff
4f4c
5e4b
6e6d
70f8
0fa2
1ea3
2136
3131
4df5
5fcc
613a
73dd
0f49
1042
20ea
30b0
4da2
5fdc
6f54
722f
0071
13ce
2efe
3d56
4fd1
5d10
6eb3
7cff
0ff3
117e
2191
3d93
41e6
5063
6157
7e61
0d4f
1fa9
232d
3ec0
4252
52c6
6261
7d8a
0d46
1eaf
2205
3f94
43c3
51be
61a7
7f67
0c01
1e71
221d
3d01
4347
51c2
636e
7e04
0b80
1c94
2223
3dac
450e
5279
63da
7c15
0bc9
1ddf
22ae
3d63
44d1
5394
6391
7cde
0d9b
1f12
2fa7
3fdd
4056
5178
6057
7fed
043b
11a7
2c7a
317a
4c8a
5ed2
6cf2
714a
03ba
1ec7
2c2f
301d
4e1b
5fc3
6e13
7ef1
0371
10c3
2d6b
308d
4c26
5d1e
6bff
70ab
0011
133b
2ff8
3f4d
4ed3
5d2c
6c6c
7043
0f66
15df
2f7b
3f9e
403d
5d68
6e5c
7eaf
0146
1174
2087
3206
4fbd
5155
6e61
7ff0
0141
1e46
2088
33cd
4e52
517d
618b
7393
0d71
1d14
206c
3083
4152
51fe
61c7
72a1
0ba9
1d45
2222
3dfe
41cd
533a
6209
7e2c
0e1c
1dd2
23a8
3dae
42e3
5319
6488
703c
0d14
1c75
23aa
3c9c
43f0
5315
649d
7dc8
0f13
1eee
2f69
3ee0
4092
5167
60a7
7e41
03ca
1007
2c28
3f26
407c
5f02
6c4e
7229
007b
1e37
2f0f
3e12
4fcc
509a
609d
7faf
0d63
1f62
2231
3e6a
43c3
5158
6559
7d6b
008d
1faa
2139
3283
4e25
5021
6068
7ff6
0365
1127
2cf5
323f
4d47
5cd2
6d47
72cc
01bc
1d3c
2f06
31c3
4e96
520c
6ebb
701f
0060
1c13
222f
32db
4e6e
5277
6134
71ed
0016
122c
2fc7
31d4
4eaf
5f85
6065
72d2
0efc
128d
2032
3da6
41fc
5df1
6006
7d93
03a9
1214
2eea
3dff
4080
5f4b
6025
7f49
021e
1ffa
2cd7
30eb
4c82
5df7
6d52
7081
02e4
10c6
2d25
32dc
4ddc
5c6e
6aaf
7017
03b4
1229
2bee
3299
4e0d
5be9
6be2
7102
0eb0
112f
2128
316e
4ec9
5f5e
6eb3
70de
0c65
1f7d
2422
3fd9
4251
5100
6327
7fc1
