# SHA-256 of the released layout as make rebuilds it, relative to the
# build folder. Written by make base-digest at the end of make signoff,
# and read by make check-base-digest before a metal-only ECO.
de9f39d0f823c24bc337c22db655266bb96af0ddd87889a5f3e6dedbc7313f84  jwaneng_tlw/final/jwaneng_tlw.def
32404b01e002564db402d35f33611ec8192e8ddc53c3e874b46dd0a519a9f1b5  jwaneng_tlw/final/jwaneng_tlw.v
