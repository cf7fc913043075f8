Partition budgets
=================

The lookup partition ``lpm_pipe`` is timed on its own against port delays taken from the
top's budgets, and its outline is sized from its macros and its placed cells. This note
derives both. Figures are at SS (0.63 V, 100 C) with the 5% derate, from the installed
ASAP7 Liberty. Paths that start or end at a fakeram rest on its typical-only view and are
estimates.

Lookup ports
------------

The customer's budget outside the chip's lookup ports is 540 ps in and out. With the
setup uncertainty of 25 ps, 268 ps of the 833 ps cycle remain between a top port and the
register that captures it inside the partition, or between the partition's result
register and the top port. The top spends part of that on its own port buffer and wire,
and part is held back because the partition's port registers are clocked up to 20 ps away
from the top's mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Share
     - ps
     - Basis
   * - outside the chip
     - 540
     - customer's lookup budget
   * - setup uncertainty
     - 25
     - customer's target
   * - top's port buffer and wire
     - 50
     - BUFx4_ASAP7_75t_R in the band under the pin: 42 ps driving 2.5 fF, 44 ps derated,
       about 1 ps of wire over 10 um, rounded up
   * - clock offset to the top's mean
     - 20
     - port registers within 20 ps of the top's mean arrival (architecture plan, timing budgets)
   * - partition, pin to register or register to pin
     - 198
     - what remains of 833 ps

The partition's delay on ``key_*`` and ``nh_*`` is therefore 540 + 50 + 20 = 610 ps, each
counted from the partition's own mean clock arrival (``at_mean_arrival``). The 198 ps
inside cover the partition's port buffer, up to 30 um of wire and the register's setup
on the way in, and the clock-to-output, buffer and 10 fF pin load on the way out.

The minimum delay is 0 ps on every port, as at the top's lookup ports, so that hold is
checked against the earliest arrival the top can give.

Write, BIST and reset ports
---------------------------

The write broadcast's cycle is split as 380 ps from the top's tap register to the
``wr_*`` pins and 400 ps inside the partition, which is an input delay of 433 ps on
``wr_*`` (design review finding R11). The same split holds for every port that faces a
tap register on the north strip: ``bist_start`` and ``rst_n`` in, ``wr_done``,
``bist_done`` and ``bist_fail`` out. The top must deliver ``rst_n`` within the same 380 ps
from its reset tree.

Scan and test ports
-------------------

``scan_in``, ``scan_enable``, ``test_mode`` and ``scan_out`` take 40% of the period:
333 ps in the functional, capture and BIST modes and 4,000 ps in shift. In shift every
port takes 40% of the 10 ns period, as every port does at the top. ``test_mode`` is held
by case analysis in every mode, and ``scan_enable`` in every mode but shift, so their
333 ps is set but not timed. ``scan_enable`` is timed in shift only, and the chip must give
it dead cycles around an at-speed capture (integration notes, "Scan").

.. list-table:: Port delays by mode (ps, maximum, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - func, capture, bist
     - shift
   * - ``key_*`` in, ``nh_*`` out
     - 610
     - 4,000
   * - ``wr_*``, ``bist_start``, ``rst_n`` in; ``wr_done``, ``bist_done``, ``bist_fail`` out
     - 433
     - 4,000
   * - ``scan_in``, ``scan_enable``, ``test_mode`` in; ``scan_out`` out
     - 333
     - 4,000

Every input is driven by BUFx4_ASAP7_75t_R and every output carries 10 fF, as the
constraints of every mode set them.

Each chain ends in a lockup latch that opens on the falling clock edge, so in an 833 ps
mode ``scan_out`` would have 83 ps after the latch opens. That path is false outside
shift, and its setup check is removed in the functional, capture and BIST modes (its
hold check stays). The reason holds by construction:

- ``scan_out[i]`` is driven only by the lockup latch of chain *i* (see the chain map);
- its readers are SI pins of scan flops (the next partition's chain, or the top's return
  path along the north strip) and the top's gate that ANDs the chip's ``scan_out`` with
  ``scan_enable``;
- in these modes ``scan_enable`` is 0, so every scan flop takes D and the top's gate
  gives 0, and no value on ``scan_out`` is ever captured.

Outline
-------

The partition holds eight macros of 6,368 um2 together. The four 16.72 um wide macros of
the north row (two first-stage macros and two banks) and the two channels set the
width. A channel must leave at least 14 um of rows after the 1 um row halo on each side,
since shorter rows beside a macro get no taps, so each channel is 16.5 um, which also
rounds the rows to the site grid. The pins need less than that. Each side of a channel
holds the input and output registers of the macros that face it. At 0.46 um2 a pin (a
scan flop and a BIST mux) and 70% local density, that is about 2 um for the side stack's
357 pins along 126 um and for a bank's 267 pins along 84 um. The write data needs about
150 vertical tracks, 6.3 um at half the M3 and M5 tracks. The width is
4 x 16.72 + 2 x 16.5 = 99.9 um.

The height then follows from 52% utilization (cells, taps and macros over the core). The
first synthesis gave 7,493 cells, and the RTL of this note 7,937 cells of 1,140 um2 beside
the macros. Scan flops, port buffers and the repair before placement bring that to
1,365 um2 with the taps, so the core is (6,368 + 1,365) / 0.52 / 99.9 = 148.8 um high.
It is rounded down to 550 rows of 0.27 um (148.5 um), because with 551 rows the core's top
edge, and with it every macro pin, sat 30 nm off the M4 track grid and detailed routing
failed (DRT-0255). The die is 100.98 by 149.58 um. The plan's 120 by 160 um assumed 22,000
cells of about 3,200 um2.
The die is 0.54 um larger than the core on every side, so that the rails at the core's
edge stay inside the die.

The placed utilization is held to 52% within 2 points. The outline is fixed once from the
synthesized area, while timing repair, the clock tree and hold buffers move the cell area
afterwards by a few hundred square microns, and 2 points of the core are 300 um2.
