# Release 1.3 routed layouts of both levels, runs R30 and R31: make rebuilds
# them from release 1.3's files to these bytes, and the ECO starts from them.
1da719a5f5c9351dd19f5e5e54cd5356bd89d24280dddab2ff7d5b3940fef612  build/rdv_slice/final.def
bf786c45d3bba527c605cc9acae0850b2c17092a69f26ea0442d3e9c1de1a65c  build/rdv_slice/final.gds
65597a85f4428a03e23f20eaf927c8b54073cccacf6d53ff819ab68c0bd832e3  build/rdv_top/final.def
1840ece7ddadc3efac08aeeb50494c704b3db631e93efdf2fcf4a428c859a67d  build/rdv_top/final.gds
