FUSTIAN-GLB tile
================

``glb_tile`` is the buffet-managed global buffer and INT8 processing-element
cluster of one accelerator tile, implemented on ASAP7 at 1.06 GHz with 12 SRAM
macros.

.. toctree::
   :maxdepth: 1

   interface
   specification
   scoreboard_model
   verification
   own_checks
   design_review
   integration
   eco
