PIM canceller
=============

``pimc`` is the uplink passive-intermodulation canceller of the front-end
ASIC, a multichannel fast transversal RLS filter in ASAP7 at 921.6 MHz. The
specification describes the design, and the interface is the contract for
everything seen at the ports and registers. The unit notes cover the
engine, the block model, the ring and the stream datapath, and the
verification plan lists the bench runs.

.. toctree::
   :maxdepth: 2

   specification
   interface
   engine
   model
   ring
   periph
   verification
   design_review
   integration
   release
