917808fcca3b85908a888718e1f0280f11d1f2666f1ac69ae151543bb830d058  cfg_tile/flow/final.def
fd5e92af961a7f15dc80d613a794aa43fd3fdef2ffb6ee1ffc34e154c1927f5e  cfg_top/flow/final.def
