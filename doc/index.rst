Zaruma-FTE
==========

Zaruma-FTE is the joint frequency and timing estimator of a millimeter-wave handset
modem, built in ASAP7 at 1.125 GHz as eight stream partitions and a top with its own
PLL.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   integration
   design_review
