Pattern-recognition engine
==========================

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
