fee1ff4c
ff4601f8
0f75071b
05effea7
02f81034
fe4c010c
01be0313
0496fb24
0e1df12e
0f1a04cf
036d0338
00dcf16e
0b3f019a
f41605ed
fe9005d2
f6f5f52c
04a4fc7e
08d0f788
fbb30510
01bdfecb
f4eb1474
0263fdc4
ffcf00ee
06850160
fdd7fa81
f80603bb
020ffcda
fed60360
fcb901e2
ff01feec
ff7d0023
00a2018a
