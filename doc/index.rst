Sulawesi-CTR
============

Sulawesi-CTR is the carrier and timing recovery and 4D trellis decoder of a
microwave backhaul modem receiver, one flat block in IHP SG13G2 at 136 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   decoder
   integration
   design_review
