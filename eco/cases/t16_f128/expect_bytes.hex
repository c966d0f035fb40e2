d7
26
39
4f
67
7c
f8
b6
d6
10
6e
3b
61
0e
00
