# base.md5 - routed DEF of release 2.0 (run 017), rebuilt at THREADS=8
39948aeeb5de3ce6fb521468647128b6  build/flow/final.def
