77
68
a1
81
96
6b
85
81
69
81
40
9e
8a
89
a0
94
9e
88
7f
7a
8f
83
60
66
75
8c
66
ab
84
a2
7f
73
70
90
b5
9b
7f
a1
59
7f
81
8e
81
9d
74
91
69
7f
83
65
69
7f
7f
72
96
81
76
67
8f
7f
89
95
b7
88
94
95
61
76
7a
67
7f
a5
b3
aa
91
6e
72
85
81
6d
9f
6f
89
98
55
a2
81
86
81
64
81
7f
81
92
6f
56
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
00
