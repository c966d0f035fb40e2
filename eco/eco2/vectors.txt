# Denominators at and below the clamp, which random words seldom give: the
# cut inputs at 1 of each vector, which cones.py simulates first (a
# negative Dn, a small positive one, and Dn at the clamp itself)
reg:u_reciprocal.denominator[35]/Q
reg:u_reciprocal.denominator[21]/Q reg:u_reciprocal.denominator[8]/Q
reg:u_reciprocal.denominator[22]/Q
