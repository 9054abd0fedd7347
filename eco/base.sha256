# SHA-256 of the release 1.3 layout as make rebuilds it, relative to the
# build folder. Written by 'make base-digest'; check-base-digest reads it.
e05fcf065969e39eb033f694c39f424f0238bcd597951d415e4af327476e1122  jwaneng_tlw/final/jwaneng_tlw.def
83d214b4a4c5e2f7c53aaf72ee5bcc97253e87e50bd59c15b8eee7044458b89f  jwaneng_tlw/final/jwaneng_tlw.v
