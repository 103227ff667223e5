UplandSandpiper-TF
==================

UplandSandpiper-TF is the trigger chip of one drift-tube chamber sector,
built in IHP SG13G2 at 120 MHz. It finds four-layer segments in two
superlayers, pairs them, matches each pair against the segments of the next
chamber and sends one track word per bunch crossing at a fixed latency of 10
crossings.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   pinout
   chains
   test
   design_review
