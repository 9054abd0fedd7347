# SHA-256 of the released layout as make rebuilds it, relative to the
# build folder. Written by make base-digest at the end of make signoff,
# and read by make check-base-digest before a metal-only ECO.
c839d2a40a2c9f72d96d1b9c4cc9d93002d6a1b719d99d0e226265d334ff3ecb  jwaneng_tlw/final/jwaneng_tlw.def
b6a851528b3b6cb1c5b0c7f6b90f9a6e9317fa0919e9f32a896ab10a36e6e3ba  jwaneng_tlw/final/jwaneng_tlw.v
