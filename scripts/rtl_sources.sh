# ----------------------------------------------------------------------------
# rtl_sources.sh
# Source lists of RTL versions, for the proof scripts
# ----------------------------------------------------------------------------
#
# Sourced by the proof scripts, which set root, out and fail() first.
# A version names one RTL version, as one of:
#   git:REV     the files of design.json at commit REV, from the history
#   a folder    the files of design.json, under the folder or in it
#   a file      a list of sources, one a line

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'
}

# A version from the history needs that commit in the clone, so a shallow
# checkout must fetch it first (git fetch --depth=1 origin REV).
collect() {
  local version=$1
  local name=$2
  local list=$out/$name.files
  : > "$list"
  case "$version" in
    git:*)
      local revision=${version#git:}
      local folder=$out/$name
      git -C "$root" rev-parse --verify -q "$revision^{commit}" > /dev/null \
        || fail "commit $revision is not in this clone"
      rm -rf "$folder"
      for file in $(git -C "$root" show "$revision:design.json" | design_files); do
        mkdir -p "$folder/$(dirname "$file")"
        git -C "$root" show "$revision:$file" > "$folder/$file"
        echo "$folder/$file" >> "$list"
      done
      ;;
    *)
      if [ -d "$version" ]; then
        for file in $(design_files < "$root/design.json"); do
          if [ -f "$version/$file" ]; then
            realpath "$version/$file" >> "$list"
          elif [ -f "$version/$(basename "$file")" ]; then
            realpath "$version/$(basename "$file")" >> "$list"
          else
            fail "$version has no $file"
          fi
        done
      elif [ -f "$version" ]; then
        grep -vE '^[[:space:]]*(#|$)' "$version" | while read -r file; do
          [ -f "$file" ] || fail "$file of $version is missing"
          realpath "$file" >> "$list"
        done
      else
        fail "$version is neither a commit, a folder nor a file list"
      fi
      ;;
  esac
  [ -s "$list" ] || fail "no sources for $version"
}

# A patch acts on a flat copy of the sources, so a bad input never touches
# the working tree. Paths in the patch carry two leading folders (a/rtl/).
patch_copy() {
  local name=$1
  local patch_file=$2
  local patched=$out/$name.patched
  rm -rf "$patched"
  mkdir -p "$patched"
  while read -r file; do
    cp "$file" "$patched/"
  done < "$out/$name.files"
  patch -s -d "$patched" -p2 < "$(realpath "$patch_file")" || fail "$patch_file does not apply"
  sed -i "s|.*/|$patched/|" "$out/$name.files"
}
