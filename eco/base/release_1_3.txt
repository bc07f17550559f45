# Made by scripts/base_fingerprint.tcl from release 1.3 (run clean_twelfth, commit d2ae31b) database /var/cache/tdmr_rel16/tdmr_det/6_final.odb with DB_FILE=/var/cache/tdmr_rel16/tdmr_det/6_final.odb OUT_FILE=eco/base/release_1_3.txt openroad -no_init -exit -threads 1 scripts/base_fingerprint.tcl
# section    items  sha256
cells        93725  05f143cc94256cd9c31b929393634d5ec7f8d6b482e004598499486d34080794
fill        149666  811086827798790f060e1f4ecde5922b6630b39e6373d7f30634b54334d6cd19
pins           289  d42367d0014f3b29fa56dd7c48c5b6d939f7e1a26912a5960664eadc4bfce80e
outline       2437  c47402d65c9fc2fbb906133620102bfb6baaa979060ec31fd5e5dd120dc5a8f1
V0               0  e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
M1          312802  c3f993f500d5f8b553332bbed1eb0bddd2068a9e6ae1dde8c80336374f4779ad
V1         3562630  4d77c3212e6c98fb6a340d8664088f646541a060d882ebae8477ef7216abec5c
M2         1456642  0f597ac9e88271f6b414efcb57007c56282ce2b14219c696accb33316b52248b
V2          671298  3d57a8ed8eae3b6cce036e342b64b82fd891129a244bdb1c58fcb64599740e83
M3         1225737  42abc343a2fe7f54456ab38775705b6ae0c53d8b7e151954565c13e26e7ac82b
V3          176093  a92b7b1683792f326b7d56fca79d79761beaf55b45e5becd83e55306e0d08368
M4          297702  cac0cec4853de508894cbc9788216a0a0f167001e2897608de268cd4f506178f
V4           88496  223463ba782db0adddfef2525e9573fcf50f5c2bebfc75f081f6c76c27dc18f0
M5          158909  4f5be33b464e0b1ca89567a676d4c326f3723d89cf36a6bdb39e5d4d1d837dee
V5           57026  5e4ecf90eb2b0a7f7b657daba58e72701e5c6a5bc36da5b4c6f3cea969e00171
M6          237187  fba1b18e8f3cdf06068ba4783ac7679a0aa6ce50a66ecd0a19ffd7fe5349fb97
V6          167502  4cd7e2d5f764f371ca1ae5c5a0169fba1823ae2b0ed769ad63719654f07b02dd
M7          149898  cc79ebff422cf29204e7ff0b61a5cb222a641fadd2a52185460ca4cf77c8b054
