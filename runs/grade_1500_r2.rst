Run grade-1500-r2: the grade's grid, with wider M5 straps
=========================================================

The IR estimate of run grade-1500-r1 left the grade about 0.5 mV under the
limit once scaled as the 1.35 GHz sign-off read, before any cell that closure
adds, and a grid change after closure would move the spare islands, which sit
in the gaps between the M5 straps. M5 has no track cap, so the grade's M5
straps take 0.984 um, the widest width of the layer's table, in place of
0.792 um, with the pitch of 5.12 um per pair kept and the two gaps of each
pair equal at 1.576 um. M6 and M7 are unchanged (17.9% and 28.1% of their
tracks), so the supply pins and sign-off's source points stay as they are.
The setting is in ``flow/settings_1500.tcl`` only (commit ``a95e664``).

It was tried first at placement in a copy of the checkout at 4 threads, and
then built to GDS in the main checkout with ``make gds GRADE=1500 THREADS=8``.
The two placements gave the same figures.

==========================================  ===============  ===============
figure (flow's own reports)                 1.35 GHz grid    wider M5
==========================================  ===============  ===============
IR estimate at placement, VDD / VSS         18.5 / 16.0 mV   17.1 / 14.5 mV
macros alone, VDD / VSS                     11.1 / 9.5 mV    10.4 / 8.5 mV
placed setup, ideal clocks                  +34.3 ps         +30.4 ps
global route, first overflow                (not kept)       99,502 tracks
global route, final overflow                0                0
detailed route, first and last violations   (not kept)       187,251, 0
routed setup at SS, after the ECO stage     +44.9 ps         +32.7 ps
hold at FF                                  +9.8 ps          +9.7 ps
hold buffers                                2,486            3,987
SLVT share after Vt recovery                10.1%            11.0%
placed instances without macros             99,187           100,290
spare islands                               100              100
==========================================  ===============  ===============

The first global routes of the wider grid overflowed by 99,502 tracks
against 77,788 on the 1.35 GHz grade, and the tightest area was the middle of
the die (141.4, 88.9 um) at 117% of what detailed routing can fill. Global
routing still ended with no overflow, and detailed routing went from 187,251
violations to none in 11.5 minutes. The detours cost about 12 ps of setup and
1,500 more hold buffers, which leaves the grade above its +10 ps aim. The
spare lattice followed the new gaps with the same 100 islands.

The layout was not kept: its pins had moved (run grade-1500-r3). Not run
here: sign-off and the routed IR estimate, which come from run
signoff-1500-r1.
