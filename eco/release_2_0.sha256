396fe99906a1df97c078f88a20b8bf1735447fff02e5b99278f813cb09278cca  build/flow/final.def of release 2.0 (commit c27d828), by sha256sum in its release run
