Decoder specification
=====================

.. include:: parts/overview.rst

.. include:: parts/pins.rst

.. include:: parts/crossings.rst

.. include:: parts/floorplan.rst

.. include:: parts/sdram.rst

.. include:: parts/control.rst

.. include:: parts/engine.rst

.. include:: parts/engine_io.rst

.. include:: parts/output_path.rst

.. include:: parts/integration.rst
