20
4
20
c
2
10
