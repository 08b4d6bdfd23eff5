fe9deb9e81f87b242c2df8096cff3a1486084f7e8de8c56b45462e3602499f0c  build/flow/final.def
