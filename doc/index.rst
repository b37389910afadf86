Angle CFAR extractor
====================

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   verification
   design_review
   protocol_models
   merger_model
