Seaside-ACR
===========

``acr`` is the dual-antenna carrier-phase attitude correlator of a GNSS heading receiver, built in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   integration
   design_review
