Courser-FFT
===========

Courser-FFT is the range engine of one quadrant of an FMCW flash lidar, a flat
ASAP7 block closed at 1.2 GHz. These chapters are its specification and its
hand-off notes.

.. toctree::
   :maxdepth: 1

   specification
   interface
   coarse_spectrum
   zoom_bank
   physical
   constraints
   integration
   pins
   design_review
