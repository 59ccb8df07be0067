Power grid: Metal5 straps and the rails
=======================================

The first power grid had Metal1 rails, vertical TopMetal1 straps 10 um wide at a 120 um pitch, and horizontal Metal5 straps 4 um wide at a 60 um pitch, placed without regard to the rails. The rails were connected to TopMetal1 only. pdngen stopped after about a minute of channel repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 230.3600) - (2816.1600, 245.9200) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 260.6000) - (2816.1600, 276.1600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every reported channel was centred on a Metal5 strap and ran across the whole core. A strap wider than the gap between two rails covers a rail of the other net, so that rail cannot take a via stack up to TopMetal1 where it passes under the strap. Narrowing the straps to 2 um and moving them between rails (still a 60.48 um pitch) gave the same error.

The grid now runs each Metal5 strap along a rail of its own net and connects the two (add_pdn_connect Metal1 Metal5). The VDD and VSS straps are nine rows apart, an odd number, so each lies on a rail of its own net, and the pitch is 75.6 um (20 rows), the smallest that pdngen accepts for that spacing.

======================== ===================== ======================
item                     before                after
======================== ===================== ======================
Metal5 strap             4 um, 60 um pitch     2 um, 75.6 um pitch
Metal1 to Metal5 vias    none                  along each strap
pdngen                   PDN-0179 after 60 s   done in about 1 s
check_power_grid         not reached           VDD and VSS connected
======================== ===================== ======================

Static IR drop was not analysed in this run. The strap widths and pitches are not yet tied to a power figure, and the drop must be measured by sign-off on the routed design.

Metal5 straps over the srams only
---------------------------------

A trial of the clock tree and global route on the placed design stopped global route with GRT-0116 and an overflow of 52,200, 85 % of it in gcells with no vertical capacity left. The Metal1 to Metal5 via arrays run the whole length of each strap, and their landing bars close Metal2 and Metal4 along it. Removing only the Metal1 to Metal5 connection brought PDN-0179 back, because the straps then block the rails' stacks to TopMetal1.

The grid now has no Metal5 in the standard cell area. The rails reach TopMetal1 directly, as in the platform's own grid, and horizontal Metal5 straps (2 um at a 20 um pitch) are laid only over the srams, where they join the srams' Metal4 supply pins to TopMetal1.

.. code-block:: text

   [INFO PDN-0001] Inserting grid: sram - u_projector.g_bank\[7\].u_loop.u_bank.u_macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

======================== ============================ ============================
item                     strap over each rail         srams only
======================== ============================ ============================
Metal5 straps            over the whole core          over the 14 srams
Metal1 to Metal5 vias    along every strap            none
pdngen                   done                         done, no channel warning
global route             overflow 52,200 (trial)      not run yet
======================== ============================ ============================

Static IR drop has still not been analysed.
