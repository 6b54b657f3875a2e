==============================================
Run 28: power and area of release 2.0 by class
==============================================

Run 28 built no layout. ``make power-split`` ran on the layout of run 27
(commit 27ae546) and on the instance tables of its two sign-off power runs at
the virus load, SS with extracted parasitics. The script sorts every
instance into a class by cell type and name, measures the clock wire on the
routed DEF, and traces each hold cell back through buffers to its source and
forward to its endpoint. It failed on a table with an unknown cell and on
empty tables (``make power-split-bad``) before it was run here.

The split by class follows. Port buffers, the gates that setup repair rebuilt
(``remap``) and the slew buffers count as timing repair, the scan lockup latch
as a register and the APB tree delay buffers as clock tree. The bank power is
an estimate, since the macro has only a typical view.

.. code-block:: text

   Class                   Cells  Area um2   850 MHz mW   1 GHz mW
   banks                       8   1,872.6       37.773     44.240
   registers              10,254   3,737.4        9.996     11.709
   clock tree              1,091     231.4        8.495      9.983
   hold cells             12,904   1,064.0        2.391      2.785
   timing repair buffers   4,349     449.0        0.241      0.265
   other logic            36,736   3,537.6        0.597      0.645
   total                  65,342  10,892.1       59.493     69.627
   cells without banks, taps and fill            9,019.4 um2

Hold cells by source and endpoint, at 850 MHz:

.. code-block:: text

   Source        Endpoint               Cells    Area um2     Total mW
   input port    register data pin      6,143       524.4        2.230
   register      scan input             5,656       445.4        0.130
   logic         logic                    608        50.7        0.016
   register      logic                    388        34.4        0.012
   logic         register data pin         79         6.4        0.002
   input port    scan input                18         1.7        0.000
   (four groups of 10 cells or fewer)

The input paths carry the power: the virus inverts the store data and the L1
data every cycle, and each port register data pin sits behind a chain of
``BUFx2`` and ``BUFx4`` cells. The scan hops carry area but almost no power.
Of the 608 logic to logic cells, 605 start at the inverter that makes a
register's true output from ``QN``.

The clock tree by branch, at 850 MHz:

.. code-block:: text

   Branch                 Sinks  Cells  Wire um  Total mW  Sink box um
   clk ungated            4,909    290    8,258     2.392  120.4 x 144.7
   48 entry gates         5,280    739   46,186     6.094  each about 95 x 135
   apb_clk                   81     14      232     0.009   98.7 x 18.6

Each entry's 110 registers (46 address bits, 64 mask bits) spread over most of
the die, since its mask bits sit by the select logic of their columns. The
gated branches hold 84% of the clock wire and draw 2.5 times the power per
sink of the ungated tree.

The figures agree with section 12.1 of the specification's plan except where
the classes are drawn differently: that split counted only the ``rebuffer``
cells as repair (2,777 cells, 326 um2) and left port buffers, ``remap`` gates,
slew buffers, the lockup latch and the APB delay buffers in other logic. Its
clock wire of 52.3 mm is the tree builder's estimate for ``clk``; the routed
length is 54.4 mm. Six hold cells reach a data pin through a repair buffer,
so the input group has 6,143 cells here against 6,137.
