a09674edbe1c7a23f666ec33c4fc528cf313009bf770d641eb7c56577619f182  build/flow/final.def
