==========================================
VSQ Vector Store Queue
==========================================

VSQ is the store queue of an out-of-order vector core, a hard block in ASAP7
at 850 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
