c1
ad
df
42
cc
b7
ba
47
cf
be
36
30
36
c6
37
55
c8
d2
4a
39
b8
bf
b7
b4
be
bd
c1
3a
b6
2d
52
cb
5b
be
be
44
3f
cd
2a
c6
53
c4
b3
b7
c3
3b
35
32
c1
38
3d
cc
ba
a5
30
c0
42
b4
4b
3d
b4
4e
a6
59
a9
4c
35
26
38
3f
ab
44
46
4b
c2
4c
4a
ca
4d
42
a6
b5
3b
cc
45
4f
c6
47
be
db
50
b8
b6
58
45
d7
4d
3a
38
b7
b1
bc
c4
c0
c2
5f
bc
b4
31
d2
c3
31
38
ae
bc
c0
c5
b6
c8
b9
51
2b
ce
a7
c2
c4
3f
4c
30
43
3a
aa
3e
4c
b5
c5
4a
45
41
39
3a
c1
30
4b
af
c5
c0
d0
38
b8
ae
aa
cc
b5
41
a6
38
ae
b6
4e
da
b5
a9
b3
bd
49
bf
b0
d4
49
9f
c5
cb
a4
aa
d0
54
3f
cb
bf
ca
bd
43
3a
c4
bd
32
43
b5
3e
52
44
b2
57
ce
40
46
d2
c5
4a
ae
c7
ad
d6
c1
51
42
42
ad
bd
b7
3f
2f
c3
9f
d5
bb
44
21
46
4b
c4
b5
d3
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
