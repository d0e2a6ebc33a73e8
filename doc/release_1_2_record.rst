==================
Release 1.2 record
==================

Written by ``scripts/release_record.py`` from the release build of commit 2d90025:
the report of each revision's sign-off run with ``--release`` and the
SHA-256 sums that ``make views`` wrote for each revision's hand-off views.

1. Sign-off runs
================

The sign-off of each revision below stands from the earlier release build, because
every file that its run read has the same content in this build, each GDS with
its dates left out: A0 (44 files, none changed), B0 (45 files, none changed), C0 (48 files, none changed).

================================  =================  ====================  ====================  ====================
Figure                            A0 (sneffels_odp)  B0 (sneffels_odp_b0)  C0 (sneffels_odp_c0)  D0 (sneffels_odp_d0)
================================  =================  ====================  ====================  ====================
Verdict                           PASS               PASS                  PASS                  PASS
Release bars                      yes                yes                   yes                   yes
Run                               earlier release    earlier release       earlier release       this build
Sign-off version                  1.6d               1.6d                  1.6d                  1.6d
Checks                            34                 34                    34                    34
Worst setup slack (ps)            +87.8              +87.8                 +82.3                 +18.1
Worst hold slack (ps)             +9.6               +4.6                  +4.6                  +7.9
Clock skew (ps)                   25.5               25.5                  25.5                  30.6
Placed cells                      89,948             89,948                89,975                97,322
Cell area (um2)                   13,671             13,671                13,673                14,403
Wire length (um)                  726,957            726,953               727,902               723,160
Static IR drop (%)                1.11               1.11                  1.11                  1.48
Power at TT on the workload (mW)  174.4              174.4                 174.4                 209.8
DRC markers                       0                  0                     0                     0
Router violations                 0                  0                     0                     0
================================  =================  ====================  ====================  ====================

2. Views of A0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_a0.gds        layout (GDS), macros as abstracts                       6e9c5491f184bc51e92496a8d00b92e55e230f93b24d8d95861d29d39637bd81
sneffels_odp_a0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_a0.v          final netlist, scan stitched, without fillers and taps  e2070b75ad544b2c2a3109599670373551bdf3ff042e7ae90266f25629edf79d
sneffels_odp_a0_ss.lib     timing model at SS                                      6be6805667c4016220c67d1fc051c11931a0baf7067735d199b50895522966dc
sneffels_odp_a0_tt.lib     timing model at TT                                      0ed256ddab70380df51f47f8bc4e391fbb3b936e22ab81eaff0edaf8ce983abf
sneffels_odp_a0_ff.lib     timing model at FF                                      2cbbb1fb1870f3b24a8ba7328ec151317bdbf7eb9542031caf2df3a3b315a058
sneffels_odp_a0_ss.spef    parasitics for SS                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_tt.spef    parasitics for TT                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_ff.spef    parasitics for FF                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_func.sdc   constraints, functional mode                            62a1f032fd80c2224c558f88a5c91d3268b8f94e916ad7c8d9c64bba39fc4100
sneffels_odp_a0_shift.sdc  constraints, scan shift mode                            788024781eda9bf9d8817ee0c8a8f766ddacb92a6218062ea0f8dbd0747d753b
=========================  ======================================================  ================================================================

3. Views of B0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_b0.gds        layout (GDS), macros as abstracts                       e2d8f1b7c3c4c3f60cfd8c739ac1765996252132b3023658cf6652bd7e86fedb
sneffels_odp_b0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_b0.v          final netlist, scan stitched, without fillers and taps  d74256d6658adbb2593c560b48e028aeb5d516161817aef9b97783e4938155ae
sneffels_odp_b0_ss.lib     timing model at SS                                      6bd451a535ea6cc7719f5381a989e83fea82c6ec2b9e8a6aad8f908b27f1b7b6
sneffels_odp_b0_tt.lib     timing model at TT                                      3c694b9628ec7d40cb95698d52c7d954c50e262b00628d13c4d531fa58e46393
sneffels_odp_b0_ff.lib     timing model at FF                                      b40514792d6190f3336edc1f2af9e823d7773c7436e8d60b1ff10587fb3fc152
sneffels_odp_b0_ss.spef    parasitics for SS                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_tt.spef    parasitics for TT                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_ff.spef    parasitics for FF                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_func.sdc   constraints, functional mode                            55445b94812e10b584b9d2a37f1a128c9089ceacf9de45315bddf72688df5cd4
sneffels_odp_b0_shift.sdc  constraints, scan shift mode                            ea4b58b9adef0babe16286dbefc47fa69ff4d834e0c3b86d50568a271ff2e0f8
=========================  ======================================================  ================================================================

4. Views of C0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_c0.gds        layout (GDS), macros as abstracts                       3d8f8d0c0f0f10cd089d537ac9b9403ad735c9e389e1b8992074662cd69276ee
sneffels_odp_c0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_c0.v          final netlist, scan stitched, without fillers and taps  2e1dcf0d6717dc8e4d2fb4461821b3974003bf151efb1804b8cf682d1d99eead
sneffels_odp_c0_ss.lib     timing model at SS                                      32e7ef4993bbcf97b3163c3e33aa007dfffc2cd1ffb469c6bf6dd3d0412714c8
sneffels_odp_c0_tt.lib     timing model at TT                                      c24abe77555007acbc3769c0c19338b5631e48c6449c8f8ca2ef21040afe640f
sneffels_odp_c0_ff.lib     timing model at FF                                      cba89c6f3eadc9f6beccc35d4003e2a31205ef7a7ec1abbef9c5f606ee52e3b2
sneffels_odp_c0_ss.spef    parasitics for SS                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_tt.spef    parasitics for TT                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_ff.spef    parasitics for FF                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_func.sdc   constraints, functional mode                            8d5feafd07207b320b5bb448076e9d39cb17c58b69aea7ad9af6a9293342b7c6
sneffels_odp_c0_shift.sdc  constraints, scan shift mode                            d109231aa9ec362f8d29c8659421c81cfdfcdb856b43214d81ca90d36bfbbfc3
=========================  ======================================================  ================================================================

5. Views of D0
==============

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_d0.gds        layout (GDS), macros as abstracts                       e9bffd39306a85f265f7d024720ca325c477c0343f159441ed4d6318cb22f0be
sneffels_odp_d0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_d0.v          final netlist, scan stitched, without fillers and taps  40c3b09417859fcbeaa4fe56a146be452dec4bbb5db7604a63ae8dc012fd4f98
sneffels_odp_d0_ss.lib     timing model at SS                                      d6addf38540b48d098f0fec98fb384df497922b08abd1fdf1576a25e2073d196
sneffels_odp_d0_tt.lib     timing model at TT                                      31b9a15735bce16faec9f4b2a82c4882627531771e0bd30700095a4733d91c3a
sneffels_odp_d0_ff.lib     timing model at FF                                      3a8b2b298f37daa15180c91aae7593d630543beec0451e4afab71b9381281019
sneffels_odp_d0_ss.spef    parasitics for SS                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_tt.spef    parasitics for TT                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_ff.spef    parasitics for FF                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_func.sdc   constraints, functional mode                            0fd4177e5aadd55b6a0b9fa1e361e5053ce9d08a9cd8489e0687a26a98134543
sneffels_odp_d0_shift.sdc  constraints, scan shift mode                            49a8b12e9c8cb88416befe4b7e859ed588b3f61e706a0f3e8315e20bcdbe21b9
=========================  ======================================================  ================================================================
