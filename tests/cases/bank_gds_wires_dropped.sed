/^STRNAME dbc_bank$/,/^ENDSTR/{
  /^PATH/,/^ENDEL/d
}
