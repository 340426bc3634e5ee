Global route capacity
=====================

The first global route of the setup partition, with 25% of every layer held back, ended with four
overflowing gcells around (25, 80) um, all vertical::

   violation type: Vertical congestion
     comment: capacity:21 usage:22 congestion:1
     bbox = (23.9400, 79.8000) - (24.5100, 80.3700) on Layer -
   M3              168302         61284           36.41%             0 /  1 /  1
   M5              131488         47684           36.26%             0 /  1 /  3
   M2              125553         22754           18.12%
   M4              123424         23146           18.75%
   M6               82534          9259           11.22%

The tall, narrow partition carries about twice the demand on its vertical layers (M3, M5) as on its
horizontal ones. M3 and M5 now keep 85% of their tracks, M2, M4 and M6 stay at 75%. The same route
then ended without overflow, with its tightest area at 114% of what the detailed router fills
(0.4% of the die over 100%); after the later FIFO move the tightest area was 93%. The bin partition
used at most 28.6% of any layer (M3) at 25% everywhere, and 26.0% (M3) with the new setting.

The router writes no congestion report when nothing overflows, and the stage had counted the old
file as overflow. It now deletes the report first.

ASAP7 has no antenna rules, so global route runs no antenna repair.
