40
4
60
2c
6
10
