# Release 1.1's routed slice and top, as runs R26 (make signoff) and R27 (make release
# of commit 180eee0, release 1.1) built them; written by sha256sum from those builds
d13409fc50d7ff55fd457c06fff04bd57ae5c59b0c20065d2ad6b2476ab1ccbf  build/rdv_slice/final.def
0a56bb29aaaed97b403fce136d4cc0e337de29e2dd0d73f15b277c88468f2c8f  build/rdv_slice/final.gds
e71df576eb2c67e589b77a04c9f8f4e8fa445d8366afa32d7476046e6e994b86  build/rdv_top/final.def
08c30758944985f3a232ec63c4eef13cf3d56fd5cabfa8186b60bdeb1ef3acf9  build/rdv_top/final.gds
