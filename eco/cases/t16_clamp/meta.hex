20
8
20
c
2
10
