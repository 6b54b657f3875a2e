=========================================
Run 14: power and drop with the new limits
=========================================

The locked limits no longer add 3.5 mW of macro power to each bank's own
Liberty power. Each bank is therefore analysed at its Liberty power under the
virus activity, and the power window now opens at the ``virus_from_ns``
figure of the virus run instead of at the start of the run.

The layout of commit 1a0a255 was rebuilt from a clean build folder (``make
all views``), with the same RTL, flow and grid as run 13, and only the power
and IR checks of the sign-off command were run on it (``signoff run
signoff/vsq.toml --only power,ir``). The sign-off configuration held the new
limits and the window, and the pending list still held the rows of run 13.

.. code-block:: text

   PASS  power        4 of 4 items passed, 772 s
         note: activity is counted from 161 to 3689 ns of the run's 3765.55
   FAIL  ir           2 of 3 items passed, 993 s
         pass drop/VDD: 1.579 % (at most 2.4), 9.95 mV at clkbuf_leaf_10__010794_ (80.352, 11.61)
         pass drop/VSS: 1.6237 % (at most 2.4), 10.2 mV at clkbuf_leaf_121_clk (117.99, 73.44)
         fail pending/*: nothing fails under the pending row vsq:ir: remove the row

The IR check failed only because its pending row no longer covered a miss.
``make check-ir-windows`` on the same drop files gave a worst 10 um window of
1.58% (limit 2.0%), and ``make check-bank-power`` a least bank power of
4.734 mW (at least 3.5 mW). Both pending rows were removed.

The figures before and after are listed below.

=====================================  ===========  ===========
Figure                                 Run 13       Run 14
=====================================  ===========  ===========
Power at the virus load                86.8 mW      59.1 mW
Of it in the eight banks               65.9 mW      37.9 mW
Power of one bank                      8.2 mW       4.74 mW
IR drop, VDD                           2.57%        1.58%
IR drop, VSS                           2.48%        1.62%
Worst 10 um window                     2.57%        1.58%
=====================================  ===========  ===========

The VDD drop no longer peaks at a bank supply pin. The VSS drop peaks at the
east edge under the VSS bump at (125 um, 75 um), which no VSS strap reached.
The next commit (35ca8d7) puts a narrower pair of M9 straps under the east
bump column, so that bump feeds VSS as well.

A power and IR run on a layout with that grid, built from the work tree while
the bench changed (not a commit), ended with ``ERROR power``. The virus run
on the final netlist stopped with "0 entry clock gates judged in the power
window, expected 48". The sign-off command flattens the cells of a netlist
into its own models, so a checker bound to the clock gate cell finds no
instance there, and its bench rejects a bound checker. The gate check was
therefore kept to the project's own bench builds (``make bench``), where it
runs on the RTL, and the sign-off virus run only counts the gates it sees.
