8e842323194720f701062f691ecd7ce6c262abca7f2299a7dfaddf8770607331  build/eco/final.def of release 2.1 (commit f5f4306), by sha256sum in its release run
