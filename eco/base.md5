# ===================================================================
# base.md5 - routed DEF files of release 1.0, rebuilt at THREADS=8
# ===================================================================
02a45128bfb1e6b5d25487088e9e0e85  build/flow/final.def
0cefb8aaac69dc13ac298104fe708c4d  build/eco/final.def
