Testbench against the RTL
=========================

The top-level testbench, written from the specification alone, and the RTL
met for the first time in this run. Every traffic case failed on tile 0 with
the framing-error bit set and OFFSET_X exactly 128 (8 pixels, one beat) above
the model::

   OFFSET_X  got 96 expected -32
   PASSES    got 4 expected 3

A count at the port and inside the tile control showed 32,768 beats at the
port and 32,767 in the block. The bench's monitor sampled ready and valid at
the rising edge, in the same time step in which the block's registers
changed, and so counted a beat that the block had not taken. The block then
saw ``w_pix_last`` one beat early and every later beat one group off.

The bench now samples the handshakes at the falling edge of core_clk. With
that change all eleven runs passed, bit-exact against the model, on the
first full RTL.

A second fault showed only with a random start state: a result offered in
the first two cycles, before the synchronised reset had reached the result
register, was taken as tile 0. The bench now judges no transfer before the
first reset has acted, as the specification's reset section allows.

=======================  ==============  =====================
Run                      Before          After
=======================  ==============  =====================
workload                 FAIL, tile 0    PASS, tile_cycles 32,768
random stalls            FAIL, tile 0    PASS
r1 to r9, reset, corner  FAIL, tile 0    PASS
register-port resets     PASS            PASS
=======================  ==============  =====================
