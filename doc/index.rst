Korat-MC documentation
======================

Korat-MC (``avs_fmc``) is the field motion compensator of our AVS+ decoder,
built on IHP SG13G2 at 118 MHz. These are its pages, in reading order.

- `Korat-MC specification <specification.rst>`__, how the block works and
  why it has its sizes, with the floorplan and clocking
- `Korat-MC interface <interface.rst>`__, what is seen at the ports and
  registers
- `Korat-MC units <units.rst>`__, the boundaries and signals between the
  modules
- `Command, list and register units <front.rst>`__
- `Reference cache <cache.rst>`__
- `Pixel path <pixel.rst>`__
- `Physical flow <flow.rst>`__
- `Kit update ECO <eco.rst>`__, the updated kit and the ECO on the frozen
  block
- `Korat-MC integration notes <integration.rst>`__, what the chip has to
  provide
- `Korat-MC design review <design_review.rst>`__, the faults found in the
  plan and the tests that cover them
