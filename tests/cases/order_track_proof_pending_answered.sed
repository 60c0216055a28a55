s/{fence\[d\]\[1\], 1'b0}/{fence[d][1] | fence[d][0], 1'b0}/
