Base-layer digest and chip XOR for the metal-only revision
==========================================================

Revision rev1 is made on the base layers of release 1.3. It may change
Metal1 to Metal5 and Via1 to Via4, fill included, and nothing else. We hold
the revised chip to that with two checks, both run with the KLayout Python
module (0.30.12) at 4 threads:

- ``scripts/base_layer_digest.py`` digests the base layers of a chip GDS and
  compares the digest with ``eco/rev1/base_layers.digest``, which was made
  from release 1.3's chip GDS (``make check-base-digest``).
- ``scripts/gds_xor.py`` XORs the base chip GDS with the revised one on every
  layer and datatype found in either, and lists the layers that differ
  (``make check-eco-xor``).

The first one needs only the committed file, so it also holds a rebuilt base
chip to the release after the release's build folder is gone. The second one
names every mask that the revision changes.

Layers
------

The metal stack is taken from the kit's layer map (IHP SG13G2 KLayout
technology, EDI stream layer mapping table), which agrees with the numbers
below. Every datatype of a layer counts with it (drawing, pin, fill, text,
resistor marker).

=========================================  ===============================  ===========
layers                                     GDS layers                       a change
=========================================  ===============================  ===========
Metal1 to Metal5                           8, 10, 30, 50, 67                allowed
Via1 to Via4                               19, 29, 49, 66                   allowed
TopVia1, TopMetal1, TopVia2, TopMetal2     125, 126, 133, 134               fails
base layers (every other layer)            all others                       fails
=========================================  ===============================  ===========

Release 1.3's chip GDS carries 20 base layer/datatype pairs. The front-end
masks are Activ, GatPoly, Cont, pSD, NWell, ThickGateOx and SalBlock, with
the Activ and GatPoly fill. The rest are Passiv and dfpad over the pads, and
marker and text layers (prBoundary, EdgeSeal, DigiBnd, SRAM, EXTBlock,
Recog.diode, Substrate, TEXT).

Digest
------

Every base layer/datatype is read flat under ``mrc_chip``, merged, and cut at
a fixed 200 um grid from the origin by KLayout's tiling processor. The pieces
of a tile are sorted by their text form and hashed (SHA-256), and a layer's
digest is taken over its tiles in order and its flat texts (string, position
and orientation). The overall digest covers every layer line. A digest
therefore depends on the geometry alone, and not on cells, their names or the
order of shapes in the file.

The polygon count in the file is the count of pieces. A polygon that crosses
a grid line counts once for every tile, so Cont reads 10,634,008 against
10,620,149 polygons from one flat merge of the whole layer.

We did not use KLayout's deep mode for the digest. Its merge of Cont, read
flat, gave 10,641,709 polygons against 10,620,149 from a flat merge, so its
pieces depend on the hierarchy. A single flat merge of Cont alone took 100 s
and 4.2 GB, so the digest works on tiles.

The committed file was written from the chip GDS of run make_signoff_6
(``flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds`` in that run's
build folder, the file that its sign-off read) with

.. code-block:: text

   make base-digest-release BASE_DIGEST_GDS=<build folder of make_signoff_6>/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds

and its first line gives the script's command and the run. Two runs gave the
same file.

==============  ===================  ==========  =========
layer           name                 polygons    texts
==============  ===================  ==========  =========
1/0             Activ.drawing        375,523     0
1/22            Activ.filler         36,585      0
5/0             GatPoly.drawing      824,618     0
5/22            GatPoly.filler       36,158      0
6/0             Cont.drawing         10,634,008  0
9/0             Passiv.drawing       145         0
14/0            pSD.drawing          26,177      0
16/0            DigiBnd.drawing      122         0
25/0            SRAM.drawing         70          0
28/0            SalBlock.drawing     43          0
31/0            NWell.drawing        5,030       0
39/0            EdgeSeal.drawing     48          0
39/4            EdgeSeal.boundary    169         0
40/0            Substrate.drawing    802         0
41/0            dfpad.drawing        98          0
44/0            ThickGateOx.drawing  145         0
63/0            TEXT.drawing         0           2,425,749
99/31           Recog.diode          978         0
111/0           EXTBlock.drawing     43          0
189/4           prBoundary.boundary  169         0
overall                              11,940,931  2,425,749
==============  ===================  ==========  =========

The overall digest starts ``8c06e83cf7a08d6f``. The merged prBoundary and
the seal ring's EdgeSeal.boundary both cover the die in one piece a tile, so
their digests are equal.

XOR
---

``gds_xor.py`` runs one tiling processor over both files, with the XOR of
each layer/datatype collected and merged, and compares the flat texts of
each layer as a multiset. A layer differs when the XOR holds a polygon or a
text differs. The report (``build/base_layers/xor.txt``) gives every layer
with its class, the file it is found in, the XOR area and polygon count and
the count of differing texts, then the changed layers and the verdict. Exit
status 1 means a base or top metal layer differs, and 2 means the check
could not run (a missing file or top cell, or unequal database units).

The default revised GDS (``build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev1/mrc_chip.gds``)
does not exist yet, and the target fails on it:

.. code-block:: text

   ECO XOR FAIL: no revised GDS at build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev1/mrc_chip.gds, so the metal-only revision has not been built

Run time and memory
-------------------

On the full chip of release 1.3 (148 MB GDS, 406 cells, 268,469 instance
records in the top cell and 324,277 in the partition), measured with
``/usr/bin/time`` around make, at 4 threads:

============================================  ==========  ==========  ===========
run                                           wall        CPU         peak memory
============================================  ==========  ==========  ===========
base_layer_digest.py, release GDS             136-148 s   262-282 s   1.9-2.3 GB
base_layer_digest.py, regrouped copy          139 s       266 s       2.3 GB
gds_xor.py, release GDS against itself        288 s       793 s       0.85 GB
gds_xor.py, against the Metal3 copy           302 s       793 s       0.86 GB
============================================  ==========  ==========  ===========

The digest runs at about two cores, because the tiles' polygons are sorted
and hashed in Python one tile at a time. Both checks stay well inside 15
minutes.

Test inputs
-----------

The copies are written by ``make`` from the GDS that ``check-base-digest``
reads. For these runs that was the release GDS, with
``BASE_LAYERS_COPIES`` pointed at a scratch folder (148 MB a copy, 521 MB for
the regrouped one).

==============================  =========================================  ========  ==================================
target                          input                                      expected  result
==============================  =========================================  ========  ==================================
check-base-digest               release GDS                                pass      PASS, 20 layers match
check-base-digest-regrouped     cells renamed, partition flattened one     pass      PASS, overall ``8c06e83cf7a08d6f``
                                level, input bank SRAM flattened
check-base-digest-bad           lowest-left ``sg13g2_nand2_1`` at          fail      FAIL on 1/0, 5/0, 6/0, 14/0
                                (788.16, 748.44) um moved 0.48 um east
check-eco-xor                   release GDS against itself                 pass      PASS, no layer changed
check-eco-xor-metal             one 2 um square added on Metal3 at         pass      PASS, 30/0 alone changed, 4.000 um2
                                (1287.5, 1227.5) um
check-eco-xor-bad               the moved-cell copy                        fail      FAIL on 1/0, 5/0, 6/0, 14/0
check-eco-xor                   no revised GDS                             fail      exit 2, message above
==============================  =========================================  ========  ==================================

``check-base-digest-bad`` first runs ``check-base-digest`` on the source GDS,
because the moved copy only tests the check when its source matches the
release. The bad targets pass only on exit status 1 with the check's own
FAIL line. The digest on the moved copy:

.. code-block:: text

   differs  1/0      Activ.drawing      polygons 375523 -> 375522, texts 0 -> 0
   differs  5/0      GatPoly.drawing    polygons 824618 -> 824618, texts 0 -> 0
   differs  6/0      Cont.drawing       polygons 10634008 -> 10634008, texts 0 -> 0
   differs  14/0     pSD.drawing        polygons 26177 -> 26178, texts 0 -> 0
   BASE DIGEST FAIL: 4 layers differ from eco/rev1/base_layers.digest: 1/0 5/0 6/0 14/0

The XOR on the same copy also reports the cell's Metal1, which is allowed:

.. code-block:: text

   1/0       Activ.drawing       base       both     differs         1.777             4             0
   5/0       GatPoly.drawing     base       both     differs         1.298             4             0
   6/0       Cont.drawing        base       both     differs         0.518            30             0
   8/0       Metal1.drawing      revisable  both     differs         2.415             7             0
   8/2       Metal1.pin          revisable  both     differs         1.019             4             0
   8/25      Metal1.text         revisable  both     differs         0.000             0            20
   14/0      pSD.drawing         base       both     differs         0.626             1             0
   changed layers: 1/0 (Activ.drawing), 5/0 (GatPoly.drawing), 6/0 (Cont.drawing), 8/0 (Metal1.drawing), 8/2 (Metal1.pin), 8/25 (Metal1.text), 14/0 (pSD.drawing)
   ECO XOR FAIL: 4 base or top metal layers differ: 1/0 5/0 6/0 14/0

NWell and prBoundary did not change, since the row's well and the merged
cell boundaries are continuous across the moved cell. A moved cell shows on
the device layers.

Open points
-----------

- Passiv and dfpad are back-end masks over the pads, and the marker and text
  layers make no mask at all, but all of them count as base layers here. A
  revision that only edits a marker or a TEXT label will fail both checks.
- The revision's final stage runs the seal ring, the kit's fill and
  ``device_fill.py`` again. The Activ and GatPoly fill must come out exactly
  as in release 1.3, and these checks are what will show it.
- Neither check has run on a rebuilt base chip or on a revised chip, since
  neither was in ``build/`` at the time. Both default targets failed on the
  missing file.
- The digest depends on KLayout's text form of a polygon and on the 200 um
  grid. A change of either changes every layer's digest, and the file must
  then be written again from make_signoff_6's GDS, which is only possible
  while that run's build folder is kept.
