First placement on the derived floorplan
========================================

The first synthesis of the complete RTL (16 CORDIC iterations) gave 24,658 cells and 286,092 um2
of cells beside 1,810,239 um2 of SRAMs. The outline follows from 45% utilization of both,
4,658,513 um2 of core, and from the macro row of 5,001.34 um with two 75 um end bands. The core
came out at 5,151.54 x 905.76 um (5.69:1), the die at 5,171.78 x 927.52 um.

Global placement with ideal clocks missed setup at the slow corner on one path::

    u_walker.u_setup.step -> sine     -0.21 ns   15 endpoints   (TNS -0.41 ns)
    CORDIC stage x -> y               +0.08 ns
    pix_ready -> u_output.count       +0.37 ns

The walker's job setup did a select, a 9-bit subtract, the 257-entry sine table and a negate in one
cycle. The table index is now registered and the setup derives every constant from one reduction of
the scale, which removed the path; later runs show no walker path in the worst hundred. The
pix_ready path goes straight from the pin into the FIFO count; it closes with margin and is left as
it is, since the output FIFO's count must see the accepted beat in the cycle it leaves.

The routability estimate at global placement read 214% at one spot over bank B2, where 296 cells
(283 of them repair buffers) had been put over the macro. Legalization moved them and the tightest
spot fell to 111% at the hold bank's south edge. The later runs add keep-out bands under the macros.

=====================  ================  =================
figure                 before            after the fix
=====================  ================  =================
WNS at ss, placement   -0.21 ns          +0.26 ns (after repair and detailed placement)
TNS                    -0.41 ns          0
=====================  ================  =================
