marostica-tm
============

.. toctree::
   :maxdepth: 2

   specification
   formats
   scheduler
   registers
   budgets
   interface
   design_review
   verification
