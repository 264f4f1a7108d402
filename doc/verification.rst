Verification and flow
=====================

The Python model defines the format. The tests, the planted faults and the implementation flow check the design against it and against the specification.

.. include:: parts/model.rst

.. include:: parts/verification.rst

.. include:: parts/link_tests.rst

.. include:: parts/interface_checks.rst

.. include:: parts/mutations.rst

.. include:: parts/flow.rst
