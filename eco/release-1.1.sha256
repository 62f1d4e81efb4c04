a27070e477932426e187c670644b966fa6d2b833373f91ffb99447de8bfb1014  build/pme_mesh/final.v
f8f309470a7923ed5087c26835071469330e4841fb8066f86d5b5fbc1f0fade5  build/pme_mesh/final.def
