Puffin-CGRA cluster
===================

The switchable array domain of a reconfigurable radar-array cluster: eight width-adaptive interconnect and multiply-accumulate tiles around an always-on top, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   power_sequence
   integration
   design_review
   model_check
   test_plan
   signoff
