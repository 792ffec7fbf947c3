compact-2: supply drop of the compact derivative
================================================

Sign-off's drop was run in the ``ir`` variant on the routed one-row layout
(``make GRADE=compact signoff-ir``), with every macro at its figure of the
specification (2.5 and 3 mW). The feed points were first written as for the
grades, one a bump, on its strap, in rows 25 um apart centred on the
straps' length: 15 on VDD and 12 on VSS.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 360 s
           fail drop/VSS: 3.3829 % (at most 3), 21.3 mV at _48289_ (70.227, 113.4)
   VDD.log: Percentage drop  : 1.48 %

VDD was far below the scaled prediction of 2.9% and VSS far above it. No
VSS cell read less than 13.7 mV, even beside a feed point, so the whole
rail sat behind a common resistance. The VSS rows at y 33.915, 83.915 and
133.915 um lay 2.75 um from the nearest VSS M8 straps (31.16, 81.16,
131.16 um), while the VDD rows lay within 0.85 um of the VDD M8 straps. The
solver's run was repeated alone with the VSS points moved along their M9
straps to those crossings, everything else equal:

.. code-block:: text

   VSS, points 2.75 um off the crossings:  Worstcase IR drop: 2.13e-02 V   Percentage drop : 3.38 %
   VSS, points on the crossings:           Worstcase IR drop: 8.43e-03 V   Percentage drop : 1.34 %

The M9 strap between a point and its crossing is 1.6 um wide and 2.75 um
long, about 0.7 ohm at 0.401 ohm a square, and a bump carries about 5 mA,
so the metal accounts for at most 4 mV of the 13 mV difference. The
difference lies in how the solver attaches a point that falls between the
nodes of its strap. The grades show the same effect the other way round:
their VDD rows lie 5 um from the VDD crossings and read 2.45% against 1.34%
on VSS (run signoff-17).

``signoff/feed_points.py --on-crossings`` now moves each point of the
derivative along its strap to its rail's nearest M8 crossing, which a
bump's pad covers, and ``make check-feed-points`` checks the points with the
same option. The grades keep the points of their release. The outline was
then widened to 214.272 um (review R71), the layout built again and the
drop run again:

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - centred rows, outline 214.245 um
     - 1.48% (9.34 mV)
     - 3.38% (21.3 mV)
   * - on the crossings, outline 214.272 um
     - 1.61% (10.2 mV)
     - 1.50% (9.43 mV)

The drop rests on the bump places that the integration notes state for the
derivative. It was not repeated for a bump grid shifted across the block.
