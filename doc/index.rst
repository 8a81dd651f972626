Rosarno-SEQ
===========

Rosarno-SEQ is the receive sequence-context cache of our HPC network adapter.
It checks the packet sequence number of every received header against the
cached context of the header's peer and returns one result per header, at one
header per cycle while contexts hit. It is built on ASAP7 at 1.1 GHz as four
hardened slices under one top level, and the adapter carries two of these
units.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   design_review
   reference_model
   protocol_models
   verification
   release_1_0
