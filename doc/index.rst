===========
Wexford-MTE
===========

Wexford-MTE is the tunnel engine of a bonded-link USB 2.0 and Gigabit Ethernet
extender, built in IHP SG13G2 as the top level ``wexford_mte`` with four lane
partitions ``mte_lane``.

- `Wexford-MTE specification <spec.html>`_: the design, its protocol rules,
  clocking, resets, scan and floorplan.
- `Wexford-MTE interface <interface.html>`_: ports, lane-to-top transfers,
  link format, AXI4-Stream rules and AHB-Lite registers.
- `Wexford-MTE integration guide <integration.html>`_: the hand-off views,
  outline and pins, power grid, clocks, resets, scan, port timing and the open
  items, for the chip that places the block.
- `Design review <design_review.html>`_: the faults found in the plan, their
  fixes and the runs that check them.
