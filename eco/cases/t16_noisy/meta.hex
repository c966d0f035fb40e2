20
2
20
c
2
10
