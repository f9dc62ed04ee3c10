mcon.drawing
met1.drawing
via.drawing
met2.drawing
via2.drawing
met3.drawing
cmm1.fill
cmm2.fill
cmm3.fill
