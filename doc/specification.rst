Decoder specification
=====================

This is the specification of the decode card's FPGA image. The codestream is defined in the codestream format note, the unit boundaries in the unit interface note, and what a host and the reconstruction chip see at the card's ports in the interface specification. The pin and bank plan, the clock plan and the reset plan are in the section on pins, clocks and resets, the clock crossings in their own section and the floorplan in the section of that name.

.. include:: parts/overview.rst

.. include:: parts/pins.rst

.. include:: parts/crossings.rst

.. include:: parts/floorplan.rst

.. include:: parts/host_unit.rst

.. include:: parts/sdram.rst

.. include:: parts/control.rst

.. include:: parts/engine.rst

.. include:: parts/engine_io.rst

.. include:: parts/output_path.rst

.. include:: parts/integration.rst
