# SHA-256 of the released layout as make rebuilds it, relative to the
# build folder. Written by make base-digest at the end of make signoff,
# and read by make check-base-digest before a metal-only ECO.
f50dafb15c41bcf9b0c2a20f2807b22f67c261a2b4a918121be096b2cf3a4c42  jwaneng_tlw/final/jwaneng_tlw.def
66ca27b96b341aa6e17a3df2a2e4f3da3eb0e5944ccd0c35d952dbdfd9cfd7a4  jwaneng_tlw/final/jwaneng_tlw.v
