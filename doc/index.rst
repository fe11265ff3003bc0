Group switch tile
=================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   clock_report
