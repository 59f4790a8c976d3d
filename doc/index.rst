===========
Urmston-RTU
===========

Urmston-RTU is the ray traversal unit of one GPU shader core, built in ASAP7 for
900 MHz. It walks a four-wide compressed BVH for each ray and reports the leaf
boxes that the ray enters.

* `Specification <specification.rst>`_ gives the design, its arithmetic and
  traversal rules, the refill and result paths, the floorplan, clocking, scan,
  power and budgets.
* `Interface <interface.rst>`_ gives the ports, registers and formats, and the
  outcome wherever requests meet.
* `Integration notes <integration.rst>`_ give what the chip team needs to
  place, connect and power the block.
* `Design review <design_review.rst>`_ lists the review findings with their
  fixes and the runs that cover them.
