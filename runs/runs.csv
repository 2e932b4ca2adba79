run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,slvt_pct,record
synth-slvt,db88b49,place,95.7,0,,,,7355.3,61295,25.8,2026-12-21-first-synthesis.rst
place-lvtmap,75f98e3+,place,-1.3,,-19.3,,,7217.5,60489,1.2,2026-12-21-slvt-mapping.rst
place-1,a7daafe,place,31.1,0,-19.0,,,7217.5,60489,1.2,2026-12-21-place-1.rst
scan-1,8b5c57b,scan stitch on a copy of place-1,,,,,,,,,2026-12-21-scan-1.rst
place-2,8b5c57b,place (clean clone as CI),24.9,0,-19.3,,,7401.2,61796,1.19,2026-12-21-place-2.rst
tree-1,84bac0a+,grt,0.8,0,20.0,0,,8070.3,63569,1.4,2026-12-21-tree-1.rst
full-1,f49f67a,final and whole sign-off,-16.7,-88.5,-347.6,0,7,8718.6,70846,1.37,2026-12-21-full-1.rst
gap-1,5bb2051,grt,0.0,,-31.9,0,,,,1.19,2026-12-21-gap-1.rst
tree-2,5bb2051+,grt,20.0,,-26.5,0,,,,2.11,2026-12-21-tree-2.rst
eco-1,af31548,ECO on full-1's routed database (not routed to the end),11.2,,5.4,,,,,,2026-12-21-eco-1.rst
full-3,4e79fd8,final with ECO stage and whole sign-off,9.0,0,1.2,0,0,8680.9,70404,2.43,2026-12-21-full-3.rst
revb-dry-1,7147cf9,revision-B ECO dry run on full3-eco (4 spare gates and 1 flop; not signed off),766.8,,23.1,,0,,,,2026-12-21-revb-dry-1.rst
tree-3,a9c5fba,global route from full-3 placement (leaf and root buffers),,,,0,,,,,2026-12-22-tree-3.rst
full-4,a9c5fba,make signoff in a clean clone (SIGNOFF FAIL: electrical),10.6,0,4.1,0,0,8653.8,70017,2.37,2026-12-22-full-4.rst
eco-2,99b07fb,ECO stage and sign-off on full-4 routed database (SIGNOFF PASS),6.2,0,4.2,0,0,8654.5,70017,2.37,2026-12-22-full-4.rst
revb-1,99b07fb,revision B ECO and sign-off on eco-2 (SIGNOFF PASS; 4 spare gates and 1 flop),6.2,0,4.2,0,0,8654.5,70017,2.37,2026-12-22-revb-1.rst
release-3,6d81106,make signoff in a clean clone: both revisions (SIGNOFF PASS and SIGNOFF PASS),6.2,0,4.2,0,0,8654.5,70017,2.37,2026-12-22-release-4.rst
release-4,3bf444c,make signoff in a clean clone: both revisions (SIGNOFF PASS and SIGNOFF PASS; release 1.0),6.2,0,4.2,0,0,8654.5,70017,2.37,2026-12-22-release-4.rst
hold-1,2cd2fcf+,grt from release-4 placement (chains by clock arrival; HB1xp67 hold cell; margin 5 ps; SRAM buffers one level up),20.0,,5.0,0,,8159.6,63454,,2026-12-22-hold.rst
hold-2,2cd2fcf+,grt (as hold-1 with HB4xp67 for large deficits and the divider last in its chain),20.0,,5.0,0,,8159.8,63165,,2026-12-22-hold.rst
hold-3,2cd2fcf+,grt (hold margin 8 ps; only SRAMs later than every register fed one level up),20.0,,8.0,0,,8178.8,63469,,2026-12-22-hold.rst
hold-4,2cd2fcf+,grt (as hold-3 without the clock trunk rule),20.0,,8.0,0,,8177.3,63457,,2026-12-22-hold.rst
hold-5,2cd2fcf+,grt (SRAM buffers beside the driver of their feed net),20.1,,8.0,0,,8190.3,63578,,2026-12-22-hold.rst
hold-6,36432e1,grt (SRAM feed as release 1.0; the flow of the release run),20.0,,8.0,0,,8185.5,63535,,2026-12-22-hold.rst
release-5,36432e1,make signoff in a clean clone; ECO stage resumed on db30852 after DRT-1231 and 1130 router violations (SIGNOFF FAIL: port skew of the divider and slew on test_mode in both revisions),7.3,0,4.6,0,0,8192.3,63622,2.83,2026-12-23-release-7.rst
release-6,e0fccbd,make signoff in a clean clone with the ECO stage of db30852 pulled before it (SIGNOFF FAIL as release-5; its revision-B report step was ended by hand),7.3,0,4.6,0,0,8192.3,63622,2.83,2026-12-23-release-7.rst
release-7,04c877f,make signoff in a clean clone: both revisions (SIGNOFF PASS and SIGNOFF PASS; release 1.1),9.7,0,4.1,0,0,8178.4,63494,2.65,2026-12-23-release-7.rst
base-900,730d542,sign-off timing of release-7's final database at 1.111 ns (SIGNOFF FAIL: slack),-129.3,-58451,4.1,0,0,8178.4,63494,2.65,2026-12-23-baseline-900.rst
x1,730d542,grt at 1111 ps (mapping to LVT and RVT as release 1.1),8.8,0,8.0,0,,8502.4,67026,9.4,2026-12-23-grade-x.rst
x2,730d542+,grt at 1111 ps (mapping to LVT alone),9.4,0,8.0,0,,8350.2,65589,5.7,2026-12-23-grade-x.rst
release-10,ef89a2b+153e071,make final in a clean clone then make signoff after a pull: four SIGNOFF PASS (release 1.2); setup at 900 MHz (+147.5 ps at 800),8.5,0,3.9,0,0,8418.9,66389,4.68,2026-12-24-release-10.rst
release-11,ca964d7+e79c07a+86b79b8,make final in a clean clone of ca964d7 then make signoff after a pull to e79c07a (third ECO pass) and revision B sign-offs by hand after 86b79b8: four SIGNOFF PASS (release 1.3); setup at 900 MHz (+147.8 ps at 800),8.8,0,4.5,0,0,8371.6,65850,4.02,2026-12-24-release-11.rst
release-12,94a8697,make signoff once in a clean clone: four SIGNOFF PASS and every own check passing (release 1.3); layout identical to release-11; setup at 900 MHz (+147.8 ps at 800),8.8,0,4.5,0,0,8371.6,65850,4.02,2026-12-24-release-12.rst
