Tobol-RDOQ
==========

Tobol-RDOQ is the rate-distortion-optimized quantization array of an 8K HEVC
encoder, built in ASAP7 for 900 MHz.

* `Tobol-RDOQ specification and plan <plan.html>`_
* `Tobol-RDOQ interface <interface.html>`_
* `Tobol-RDOQ design review <design_review.html>`_
* `Tobol-RDOQ integration notes <integration.html>`_
* `Tobol-RDOQ verification <verification.html>`_
