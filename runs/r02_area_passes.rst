Run 02: area passes on the front and back end
=============================================

Both passes kept every result bit-exact with the reference model (the
front end's unit bench at LANES 5 to 8, and the back end's unit test with a
random cycle-by-cycle comparison of each unit against its previous RTL).

Front end.  The crossbar's indexed select mapped to a three-stage shifter
of seven mux2 cells a bit; it now uses a registered one-hot select.  Each
filter job's nine window reads are spread over the job at fixed cycles, so
a lane keeps two words for each end of the window instead of nine, and a
pending sample write waits at most two cycles instead of nine.

Back end.  The adaptation multiplier is 16 x 13 (the cosine is kept as its
offset from 16384), duplicated write-back muxes and incrementers are gone,
and the beamformer's queue uses one-hot head pointers.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - crossbar, scheduler and six lanes
     - 34,699
     - 25,929
   * - back-end units
     - 59,338
     - 55,577
   * - chip
     - 96,736
     - 93,015

The back end's remaining area is real logic: with no full-adder cell in the
kit a 16 x 12 product costs about 1,000 cells, and the flip-flops of
gardner_timing alone are about 3,700 cells.  Reaching the planned 31,000
would need a different architecture of the timing state and checkpoints.
