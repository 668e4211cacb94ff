032: router faults at the notch's event pins
============================================

The top's detailed router left 66 violations, one for each event pin on the
notch's two inner edges (run 022, and again on the first layout of commit
``b796494``). Each was a short of a pin with an unnamed obstruction, 2 nm wide
along the pin's outer edge:

::

   violation type: Short
     srcs: net:ev_data[31] obstruction:
     bbox = (1593.5000, 1254.9590) - (1593.7000, 1254.9610) on Layer Metal2

The project's own notch obstruction stops 1 um short of the edges, so the
obstruction is the router's own: it blocks the area outside a rectilinear
outline up to and including its edge. Sign-off's routing and drc checks found
nothing, since the notch holds no metal.

.. list-table::
   :header-rows: 1

   * - Event pins
     - Router violations
   * - On the notch edges
     - 66 shorts
   * - 0.005 um inside
     - 66 spacing faults (Metal2 and Metal3, 0.21 um)
   * - 0.25 um inside (commit ``70067a8``)
     - 0

The pins now start 0.25 um inside the outline, beyond the Metal2 and Metal3
spacing, and the floorplan check accepts an event pin up to that inset from
its edge. The top's abstract must leave the path from the outline to these
pins free (hand-off views).
