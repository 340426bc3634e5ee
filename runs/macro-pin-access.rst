Memory pins under the grid
==========================

The first detailed routes of both partitions stopped at the memories' pins. Every memory has its
signal pins on M4 at its west and east edges, on the M4 track step (48 nm) counted from its origin.

North banks off the track step
------------------------------

The router found no access point for 71 read pins of ``g_bank[1]`` and stopped::

   [ERROR DRT-0073] No access point for g_bank\[1\].u_bank.u_ram.u_macro/rdata[0] (sram_1r1w_128x64_mask).
   71 pins have none ... 71 pins of blocks lie on no track of their layer (place_macro puts them on
   tracks), or fixed metal shuts them in.

The north banks stood at y = 54.54 um, the die height less the bank height, which is 12 nm off the
step, so their pins lay between M4 tracks. The south banks at y = 0 were on it. The floorplan now
rounds a memory's y down to the M4 track step (54.528 um), in both partitions.

Straps over the pins
--------------------

The next route ended with 165 violations (125 shorts, 39 spacing, one end of line), all at
x = 95.8 um, where the M5 strap from 95.79 to 95.91 um covers the east read pins of ``g_bank[1]`` and
``g_bank[3]`` (95.766 to 95.958 um)::

   violation type: Metal Spacing
     srcs: net:_05139_ inst:g_bank\[3\].u_bank.u_ram.u_macro
     bbox = (95.7660, 4.1040) - (95.9580, 4.1280) on Layer M4
   [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above

The M5 straps of VDD and VSS alternate every 2.7 um from x = 1.29 um. The west column's read pins
end where a strap begins and routed clean, so the east column now stands seven strap periods
(37.8 um) east of the west one, at 71.82 um in place of 71.982 um, with the same relation to the
straps. The setup partition's first route left 172 violations the same way, 122 of them shorts to
VDD on M5 over the FIFO's write pins under the strap at 3.99 um. The FIFO moved from x = 3.996 um to
5.184 um, where the pins at both of its edges lie between straps.

======================  ===========================  ==========================
Design                  Router violations before     Router violations after
======================  ===========================  ==========================
bin_partition           71 pins without access, 165  0
setup_partition-base    172                          0
setup_partition-strip   (not run before the fix)     0
======================  ===========================  ==========================

The placement figures moved a little with the new macro places: the bin partition places at +38 ps
(was +33), the setup partition at +13 and +25 ps (was +34 and +18), all at the same utilization.
The floorplan check passes on all three.
