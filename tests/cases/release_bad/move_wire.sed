# deliberate test bug: the first Metal3 wire segment goes to Metal4
0,/NEW Metal3 /s//NEW Metal4 /
