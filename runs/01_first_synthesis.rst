.. ============================================================================
.. 01_first_synthesis.rst
.. First synthesis at full size and the choice of WINDOWS
.. ============================================================================

=============================================
Run 01: First synthesis and the window count
=============================================

The full RTL was synthesized by the flow (``make synth``, Yosys with
``SYNTH_HIERARCHICAL`` and ``-noabc``, sky130hd at ss 1.60 V 100 C) at the
planned 16 windows, and again at 12 once 16 had been seen to lie well above
the estimate. The flow's cell count leaves out buffers and ties, as the
sign-off size check does.

The counts are listed below.

======= ======= =========== ============= ======= ====
WINDOWS Commit  Logic cells Cell area um2 Buffers Ties
======= ======= =========== ============= ======= ====
16      c219257 53,822      612,525       5,479   19
12      0b718bf 44,856      519,160       4,391   27
12      7e392e3 47,975      535,510       4,250   27
======= ======= =========== ============= ======= ====

The estimate in the requirements is about 37,000 cells, and WINDOWS may be
set from 12 to 24. Every step down in windows removes a seed queue and a
column of 4 x 2 comparators, so 12 comes nearest the estimate, and WINDOWS
is 12 from commit 0b718bf on. The remaining gap of about 11,000 cells lies
in the seed queues (twelve of eight 25-bit entries with up to four writes a
cycle), the crossing records of the eight rings and the match buffers. No
function was added or removed to move the count.

The last row is the netlist after the compare was changed to test both
window banks (run 03), which added about 3,100 cells. It stays far below
the locked ceiling of 74,000.

A plain Yosys and ABC mapping of the same RTL (``synth -flatten``, ``abc -D
13333``) gave 41,001 cells at 12 windows and 47,821 at 16. The flow's
numbers are the ones recorded above.
