==================
Release 1.1 record
==================

Written by ``scripts/release_record.py`` from the release build of commit 471126b:
the report of each revision's sign-off run with ``--release`` and the
SHA-256 sums that ``make views`` wrote for each revision's hand-off views.

1. Sign-off runs
================

================================  =================  ====================  ====================
Figure                            A0 (sneffels_odp)  B0 (sneffels_odp_b0)  C0 (sneffels_odp_c0)
================================  =================  ====================  ====================
Verdict                           PASS               PASS                  PASS
Release bars                      yes                yes                   yes
Sign-off version                  1.6d               1.6d                  1.6d
Checks                            34                 34                    34
Worst setup slack (ps)            +87.8              +87.8                 +82.3
Worst hold slack (ps)             +9.6               +4.6                  +4.6
Clock skew (ps)                   25.5               25.5                  25.5
Placed cells                      89,948             89,948                89,975
Cell area (um2)                   13,671             13,671                13,673
Wire length (um)                  726,957            726,953               727,902
Static IR drop (%)                1.11               1.11                  1.11
Power at TT on the workload (mW)  174.4              174.4                 174.4
DRC markers                       0                  0                     0
Router violations                 0                  0                     0
================================  =================  ====================  ====================

2. Views of A0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_a0.gds        layout (GDS), macros as abstracts                       7fb26c5e6001c40ff1f9e9e18e5c7a9ef4b8f3bcde07faf5aa11f6887b6429ee
sneffels_odp_a0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_a0.v          final netlist, scan stitched, without fillers and taps  e2070b75ad544b2c2a3109599670373551bdf3ff042e7ae90266f25629edf79d
sneffels_odp_a0_ss.lib     timing model at SS                                      6be6805667c4016220c67d1fc051c11931a0baf7067735d199b50895522966dc
sneffels_odp_a0_tt.lib     timing model at TT                                      0ed256ddab70380df51f47f8bc4e391fbb3b936e22ab81eaff0edaf8ce983abf
sneffels_odp_a0_ff.lib     timing model at FF                                      2cbbb1fb1870f3b24a8ba7328ec151317bdbf7eb9542031caf2df3a3b315a058
sneffels_odp_a0_ss.spef    parasitics for SS                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_tt.spef    parasitics for TT                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_ff.spef    parasitics for FF                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_func.sdc   constraints, functional mode                            62a1f032fd80c2224c558f88a5c91d3268b8f94e916ad7c8d9c64bba39fc4100
sneffels_odp_a0_shift.sdc  constraints, scan shift mode                            788024781eda9bf9d8817ee0c8a8f766ddacb92a6218062ea0f8dbd0747d753b
=========================  ======================================================  ================================================================

3. Views of B0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_b0.gds        layout (GDS), macros as abstracts                       99c2100106be34fcad88d62bfba22fc437a0423acd4f3ac51b3859809d45ecac
sneffels_odp_b0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_b0.v          final netlist, scan stitched, without fillers and taps  d74256d6658adbb2593c560b48e028aeb5d516161817aef9b97783e4938155ae
sneffels_odp_b0_ss.lib     timing model at SS                                      6bd451a535ea6cc7719f5381a989e83fea82c6ec2b9e8a6aad8f908b27f1b7b6
sneffels_odp_b0_tt.lib     timing model at TT                                      3c694b9628ec7d40cb95698d52c7d954c50e262b00628d13c4d531fa58e46393
sneffels_odp_b0_ff.lib     timing model at FF                                      b40514792d6190f3336edc1f2af9e823d7773c7436e8d60b1ff10587fb3fc152
sneffels_odp_b0_ss.spef    parasitics for SS                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_tt.spef    parasitics for TT                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_ff.spef    parasitics for FF                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_func.sdc   constraints, functional mode                            55445b94812e10b584b9d2a37f1a128c9089ceacf9de45315bddf72688df5cd4
sneffels_odp_b0_shift.sdc  constraints, scan shift mode                            ea4b58b9adef0babe16286dbefc47fa69ff4d834e0c3b86d50568a271ff2e0f8
=========================  ======================================================  ================================================================

4. Views of C0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_c0.gds        layout (GDS), macros as abstracts                       4a43459921fcad9f9e702356279e2210f9b2eecf92f947a10ee9eb522c5be21d
sneffels_odp_c0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_c0.v          final netlist, scan stitched, without fillers and taps  2e1dcf0d6717dc8e4d2fb4461821b3974003bf151efb1804b8cf682d1d99eead
sneffels_odp_c0_ss.lib     timing model at SS                                      32e7ef4993bbcf97b3163c3e33aa007dfffc2cd1ffb469c6bf6dd3d0412714c8
sneffels_odp_c0_tt.lib     timing model at TT                                      c24abe77555007acbc3769c0c19338b5631e48c6449c8f8ca2ef21040afe640f
sneffels_odp_c0_ff.lib     timing model at FF                                      cba89c6f3eadc9f6beccc35d4003e2a31205ef7a7ec1abbef9c5f606ee52e3b2
sneffels_odp_c0_ss.spef    parasitics for SS                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_tt.spef    parasitics for TT                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_ff.spef    parasitics for FF                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_func.sdc   constraints, functional mode                            8d5feafd07207b320b5bb448076e9d39cb17c58b69aea7ad9af6a9293342b7c6
sneffels_odp_c0_shift.sdc  constraints, scan shift mode                            d109231aa9ec362f8d29c8659421c81cfdfcdb856b43214d81ca90d36bfbbfc3
=========================  ======================================================  ================================================================
