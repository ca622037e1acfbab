# First VDD feed point moved down to Metal5
0,/"TopMetal1"/s//"Metal5"/
