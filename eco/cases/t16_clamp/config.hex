0214
0309
0400
0510
06ff
070a
0807
0aff
