The top's drop from its bumps
=============================

The specification feeds the top from bumps on M9, each rail's 50 um apart, with a bump of each rail over every slice's macro row. Until commit 2a1b28a the top's sign-off configuration gave the drop analysis no sources, so the sign-off fed each rail along the whole length of every M9 strap, and its 1.64% (VDD) and 1.55% (VSS) in run inc-2210 held only for a supply that reaches every strap.

``scripts/bumps.tcl`` lays each rail's bumps on a 50 um grid over the die, VSS offset by 25 um in both directions from VDD, with rows placed so that both rails have two rows over the slices' macro row, and moves each bump to the nearest M9 strap of its rail. It gives 60 bumps of each rail (12 x 5), four of each over every slice's memories, and it fails if a slice's macro row has no bump of either rail. Its output is the ``[power]`` sources of ``signoff/drf_top.toml`` and ``signoff/drf_top_eco.toml``.

Run ``ir-2158`` estimated the drop with OpenROAD's PDNSim on a scratch top, placed on views of the partitions' placed databases (``ABSTRACT_STAGE=5_place``), at 0.7 V, with each partition's power from the sign-off's figures (slice 34.27 mW, control 11.29 mW) set on its instance and the top's own cells at OpenROAD's estimate of 6.83 mW. Fed along the straps, that model gave 1.60% and 1.52%, against the sign-off's 1.64% and 1.55%, so each estimate below is the sign-off's strap-fed figure scaled by the model's ratio of bump-fed to strap-fed drop. The model ties a partition's supply pins to one node; spreading each partition's current over its outline gave lower drops in every case.

=============================================== ===================== ==================== ===================
M8; M9 straps (width / spacing / pitch, um)     model, straps to      estimate from 60     estimate from the
                                                bumps, VDD / VSS %    bumps, VDD / VSS %   44 inner bumps
=============================================== ===================== ==================== ===================
1.6 / 0.8 / 21.6 both (commit 2dc6d86)          1.60→3.45 / 1.52→4.16 3.54 / 4.24          4.89 / 4.30
2.0 / 1.0 / 21.6 both                           1.53→3.15 / 1.45→3.67 3.23 / 3.74          --
2.0 / 1.0 / 10.8 both                           1.14→2.06 / 1.07→2.33 2.11 / 2.38          2.68 / 2.51
M8 2.0 / 1.0 / 10.8, M9 4.0 / 1.0 / 10.8        1.13→1.80 / 1.04→1.94 1.84 / 1.98          2.19 / 2.03
M8 2.0 / 1.0 / 10.8, M9 8.0 / 1.0 / 21.6        1.13→1.49 / 1.09→1.89 1.53 / 1.93          1.74 / 1.95
2.0 / 1.0 / 7.2 both                            1.01→1.53 / 1.01→1.64 1.57 / 1.67          1.69 / 1.68
=============================================== ===================== ==================== ===================

The old grid missed the top's 2.4% on both rails. Widening M9 alone left VSS at about 2.7%, because the current reaches the bumps along M8. The grid now takes M8 at its maximum width of 2.0 um with a strap pair every 10.8 um and M9 at 8.0 um every 21.6 um (``flow/drf_top.tcl``), which the model puts at 1.5% to 1.9%. The top's signals stop at M7, so the wider straps take no routing. Straps over 1 um wide keep 1.0 um apart, as the technology's spacing table asks; the old 0.8 um did not, and no check had compared strap with strap.

These are estimates from a model of the placed top, not the sign-off's figures. The ir item and the own split have not run with the bumps as sources yet.

The sign-off with the bumps (run rev-0305)
------------------------------------------

The top's sign-off on the layout of run rev-0305 (``signoff-0721``, commit b8ab694) ran the ir item with the 60 bumps per rail as sources: 1.357% on VDD and 1.820% on VSS, within the top's 2.4%, close to the model's 1.5% to 1.9%; the split check (``own-ir-0900``) passes, at most 1.73% and 2.14% a rail with the partitions' own drop added. The same sign-off failed drc on rule M9.W.5: M9, like M8, may be at most 2.0 um wide, and the 8.0 um M9 straps gave 55 markers in the windows that the deck drew. The grid is to be laid out again with M9 straps of at most 2.0 um carrying about the same metal (for example four 2.0 um straps of each rail for each 8.0 um one, with the pitch that the M9 spacing rule allows), the bump sources written again by ``scripts/bumps.tcl``, and the drop judged again; none of that has run.

A model of the grid within the width rule (run ir-0911): the same PDNSim model as ir-2158 (the placed top of run top-2355 with its grid built again in a scratch folder, each partition's power at its sign-off figure, the bumps written by ``scripts/bumps.tcl`` from that grid), with M8 at 2.0 um every 10.8 um and M9 at 2.0 um with 1.0 um between the rails' straps and a pair every 6.0 um (the closest pitch that M9's 1.0 um spacing of wide shapes allows), gave 1.92% on VDD and 2.14% on VSS from the bumps, against 1.49% and 1.89% for the 8.0 um straps in the same model; the sign-off read 1.357% and 1.820% on those. Commit 2af3a51 takes that grid into the flow (``top_straps`` in ``flow/drf_top.tcl``).

The top laid out again with that grid (run ``top-1104``), with the bump sources of both top sign-off configurations written again by ``scripts/bumps.tcl`` from its grid stage (commit 45e70c3; each bump now lands on the nearest strap of its rail at the 6.0 um pitch, closer to its place on the 50 um grid than at 21.6 um). The top's sign-off ``signoff-1355`` passes ir and drc: 2.03% on VDD and 1.89% on VSS from the bumps (14.2 and 13.2 mV), against the model's 1.92% and 2.14%; the split check ``own-ir-1543`` passes, with the worse partition's drop added 2.40% on VDD and 2.21% on VSS, within 3% a rail.
