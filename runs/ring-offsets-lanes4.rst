Ring bases inside their pages, two lanes
========================================

``sustained`` passed at 2.00000 on the RTL of release 1.1 (911882f) as on the
current one at seeds 1 to 12, so no part at a fixed 100-cycle memory failed
before the lane share. The bench put every ring base on a 4 KB boundary. A ring
of 512 then fills four whole pages, and once the rings were full no burst was
cut at a page or ring end: with an instrumented copy of the bench on release
1.1's RTL at seed 1, each lane took exactly 500 beats in every 1,000 cycles of
the window, no burst was shorter than four beats, also in the blocks where the
rings wrap, and landed descriptors held at 67 and 93.

Candidates ruled out
--------------------

=================================  ===============================================
Candidate                          Result on release 1.1's RTL
=================================  ===============================================
Memory in AR order, no bound       2.00000; first beats 120 to 122 cycles at the port
``pclk`` of 10 ns                  45 doorbells in 1,000 cycles, rings stay ahead
Doorbell sizes                     already even, 46 to 64
Queue-to-lane mapping              queue q on lane q mod L everywhere
Window against the wraps           the window already spans two wraps
=================================  ===============================================

Ring base offsets
-----------------

Lane-cycles lost in the 30,000-cycle window at seeds 1 to 6, first beats within
110 cycles at the port (earliest deadline first), from the study's own draws:

===============================  ======================  ==================
Offset inside the page           Release 1.1             This RTL
===============================  ======================  ==================
0 (``sustained``)                0 at every seed         0 at every seed
Drawn, 64-byte steps             27, 11, 8, 10, 8, 6     9, 7, 6, 1, 11, 4
128 bytes, every queue           15, 11, 2, 6, 6, 7      6, 6, 2, 6, 2, 4
64 bytes, every queue            11, 4, 4, 1, 3, 13      5, 8, 8, 8, 4, 2
3,968 bytes, every queue         4, 3, 2, 1, 1, 0        0, 1, 1, 0, 0, 0
3,968 bytes, odd queues only     up to 67 in one block   1 to 5
===============================  ======================  ==================

The last row cuts only lane 1's bursts and shows the lane share at work. The
part kept, ``ring_offsets`` (commit 9687a00), draws each base at a 64-byte step
and fails under 1.9995 descriptors per cycle, where the rate no longer reads
2.000 at three decimals:

========================  ===================================  ===========================
Seed                      Release 1.1                          This RTL
========================  ===================================  ===========================
1 alone                   1.99927, fails (16 + 6)              1.99980 (3 + 3)
2 alone                   1.99983 (2 + 3)                      1.99967 (4 + 6)
3 alone                   1.99783, fails (61 + 4)              1.99977 (5 + 2)
4 alone                   1.99917, fails (21 + 4)              1.99970 (5 + 4)
5 alone                   1.99963 (1 + 10)                     1.99990 (0 + 3)
6 alone                   1.99900, fails (2 + 28)              1.99987 (1 + 3)
1 to 3 in the run list    1.99980, 1.99867 (fails), 1.99970    1.99983, 1.99980, 1.99973
========================  ===================================  ===========================

Seed 1 alone and seed 2 in the run list were run again from the committed bench
against release 1.1's RTL, with the same figures.

What remains
------------

On this RTL a lost cycle is not a lane short of descriptors: the lane holds 65 to
80 landed in 12 to 18 queues. A trace of the lane shows its reads of single
descriptors refused outside its turn at the prefetch buffer, every other read,
until the 8-entry lane queue runs dry. This is the lane read path of review
finding R1, and it is listed in ``signoff/pending``. The margin is thin: the
part allows 15 lane-cycles, and the most seen on this RTL is 11.

Mutants
-------

With the status sweep of ``resets`` (commit d6e6233), sign-off's ``--only
bench,mutants`` run caught the error-code mutant in ``cse_regs.sv:487``:

.. code-block:: text

   107,control,caught,test=resets,"rtl/cse_regs.sv:487: bit 1 of the value after 'if (core_reset) begin' stuck at 1, ..."
   all: 27 of 30 caught; control: 19 of 20 caught
