Channel mouths
==============

Global routing after detailed placement overflowed by 8,170, of which 3,648
lay at the east channel mouths (x 1,500 to 1,700 um), with the weight and
inverse channels worst (up to 614 in one 100 um square). The congestion
report showed horizontal overflow inside the east channels, on nets such as
the weight banks' read data, so the nets that cross each east mouth were
counted from the placed database against the 308 to 330 that the floorplan
had sized the channels for.

.. list-table::
   :header-rows: 1

   * - East channel
     - Nets crossing the mouth
     - Traced to one source
     - Extra branches
   * - inverse A
     - 451
     - 295
     - 156, of which 85 from ``scan_enable`` and 59 from one tie cell
   * - weight A
     - 448
     - 306
     - 140, of which 78 from ``scan_enable`` and 56 from one tie cell
   * - weight B
     - 447
     - 305
     - 138
   * - inverse B
     - 463
     - 293
     - 168

Three causes stood out. Timing-driven placement kept buffers on the SRAMs'
read data that joined no fence and stood beyond the mouth, so those nets left
the channel and came back. The block had one tie-high and one tie-low cell,
whose buffered branches entered every channel. The scan enable tree was built
in the central region and entered each channel some 80 times.

The placement now puts each set of added cells into a channel's fence when
every other cell on their nets lies in it or is one of its two macros, gives
every tied pin its own tie cell (detailed placement merges neighbours), and
feeds each channel's scan enables through one buffer at its mouth. The pairs
also stand back to back, 11.34 um apart, so the east channels grew from
about 113 to 128 and 136 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - East mouths
     - Placed WNS (ns)
     - Global route WNS (ns)
   * - before
     - 8,170
     - 3,648
     - +0.441
     - -0.096
   * - fence adoption without the driver rule
     - 670
     - 354
     - -0.840
     - -2.580
   * - adoption with the driver rule
     - 9,855
     - 4,788
     - +0.666
     - -0.177
   * - with tie cells per pin and pairs back to back
     - 815
     - 593
     - +0.558
     - +0.005
   * - with one scan enable buffer per channel
     - 140
     - 46
     - +0.717
     - +0.201

The second row took buffers whose driver stood in the central region into the
fences, so the last legalization moved them away from their drivers, which
then drove long wires (a path into ``u_inv_bank_2`` missed by 0.84 ns). The
adoption rule was then limited to buffers whose drivers and loads all lie in
the fence, which first lost the gain, because the read data's buffers fed
cells that were still unadopted. Adopting each connected set of added cells
as a whole restored it. After the last change about 310 nets cross each east
mouth, which is the count the channels were sized for. The probes ran the
routing stage's layer adjustments on the placed database of commit 85471a5
and its predecessors.
