Memory row
==========

``mcol_row`` is the memory row of the signal-processing array: eight
hardened memory-column tiles and a strip of row logic with one descriptor
SRAM, in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   protocol
   design_review
   integration
   eco
