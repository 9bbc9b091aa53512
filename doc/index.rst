Zaruma-FTE
==========

Zaruma-FTE is the joint frequency and timing estimator of a millimeter-wave handset
modem, built in ASAP7 at 1.125 GHz as eight stream partitions and a top with its own
PLL. The specification describes the design and its layout as built, and the
integration notes tell chip integration how to take the block. Measured figures name
the run record that made them, and the records stand with the run table in the
repository's ``runs`` folder.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   integration
   handoff
   design_review
