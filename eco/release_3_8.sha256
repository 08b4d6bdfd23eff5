34e11809a2e8ef1d0260b8b28676c68e3048e1ad4b19130482ae547d545653c9  build/flow/final.def
