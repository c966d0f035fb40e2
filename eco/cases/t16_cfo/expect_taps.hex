022a0263
06d4fda8
060ef57f
05160158
fafe030e
0643005d
05c70123
fef201d6
f78f0c6e
ff59054f
004000ac
ff150124
044a017b
f98806ce
f7a0015b
fbad06ae
00a2fe07
fcaf0446
fab20586
039c038c
0d450130
02f3ff83
fc280101
fb2efe38
fcec0348
fd140054
ff57fef8
013aff4d
ffeb0116
006fff97
009b0085
002fff98
