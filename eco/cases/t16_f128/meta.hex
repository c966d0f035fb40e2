80
4
e0
6c
e
10
